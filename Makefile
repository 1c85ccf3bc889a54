SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD      := build/flow
NUM_CORES  := 4
RTL_PACKAGES := $(shell grep -l '^ *package ' rtl/*.sv)
RTL_FILES  ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SIGNOFF    := signoff/samarkand_dsm.toml
OPENROAD   := openroad -no_init -exit
PYTHON     := python3

ORFS_WORK  := $(BUILD)/orfs
ORFS_OUT   := $(ORFS_WORK)/results/asap7/samarkand_dsm/base
ORFS_MAKE  := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
              NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" \
              DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

export FLOW_BUILD := $(BUILD)
export NUM_CORES
export NETLIST := $(BUILD)/1_synth.v

.PHONY: all synth floorplan place ci-flow model test restart-report clean FORCE
all: place

# A stage runs again only when the content of its inputs changes. Each stamp holds
# the hashes of the stage's own inputs and of the stage before it, and is rewritten
# only when that changes.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage fails on a constraint that names nothing (STA-0349 to 0366, 0471 to 0473)
define run_stage
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1).log
	@if grep -E '\[WARNING STA-0(349|35[0-9]|36[0-9]|47[0-9])\]' $(BUILD)/$(1).log; then \
	  echo "$(1): the constraints name objects that do not exist"; exit 1; fi
endef

STAMPS := $(BUILD)/stamps

# synthesis
$(STAMPS)/synth: $(RTL_FILES) flow/config.mk flow/synth.tcl flow/synth_canonicalize.tcl FORCE
	$(call stamp,$(ORFS_MAKE))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys
	cp $(ORFS_OUT)/1_2_yosys.v $@
	$(OPENROAD) flow/report_units.tcl > $(BUILD)/report_units.log
	cat $(BUILD)/synth_units.txt

synth: $(BUILD)/1_synth.v

# floorplan: outline, macros, pins, scan flops, taps and grid
$(STAMPS)/2_1_floorplan: $(BUILD)/1_synth.v flow/floorplan.tcl flow/kit.tcl flow/outline.tcl FORCE
	$(stamp)
$(STAMPS)/2_2_macros: $(STAMPS)/2_1_floorplan flow/macros.tcl FORCE
	$(stamp)
$(STAMPS)/2_3_pins: $(STAMPS)/2_2_macros flow/pins.tcl FORCE
	$(stamp)
$(STAMPS)/2_4_scan: $(STAMPS)/2_3_pins flow/scan_swap.tcl FORCE
	$(stamp)
$(STAMPS)/2_5_grid: $(STAMPS)/2_4_scan flow/grid.tcl FORCE
	$(stamp)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan | $(BUILD)/1_synth.v
	$(call run_stage,floorplan)
$(BUILD)/2_2_macros.odb: $(STAMPS)/2_2_macros | $(BUILD)/2_1_floorplan.odb
	$(call run_stage,macros)
$(BUILD)/2_3_pins.odb: $(STAMPS)/2_3_pins | $(BUILD)/2_2_macros.odb
	$(call run_stage,pins)
$(BUILD)/2_4_scan.odb: $(STAMPS)/2_4_scan | $(BUILD)/2_3_pins.odb
	$(call run_stage,scan_swap)
$(BUILD)/2_5_grid.odb: $(STAMPS)/2_5_grid | $(BUILD)/2_4_scan.odb
	$(call run_stage,grid)

floorplan: $(BUILD)/2_5_grid.odb

# global placement, scan stitching and legal placement, then timing repair
$(STAMPS)/3_1_global: $(STAMPS)/2_5_grid flow/global_place.tcl flow/scan_stitch.tcl flow/timing.tcl flow/checks.tcl \
                      constraints/func.sdc FORCE
	$(stamp)
$(STAMPS)/3_place: $(STAMPS)/3_1_global flow/place.tcl flow/loop_registers.tcl scripts/loop_paths.tcl FORCE
	$(stamp)

$(BUILD)/3_1_global.odb: $(STAMPS)/3_1_global | $(BUILD)/2_5_grid.odb
	$(call run_stage,global_place)
$(BUILD)/3_place.odb: $(STAMPS)/3_place | $(BUILD)/3_1_global.odb
	$(call run_stage,place)

place: $(BUILD)/3_place.odb

# the flow through global placement, as CI runs it
ci-flow: $(BUILD)/3_1_global.odb

# checks
model:
	bash model/run_murphi.sh model/*.m

# latency of every link restart, on the RTL and on the final netlist
restart-report:
	$(PYTHON) scripts/restart_report.py rtl --rst build/restarts/rtl.rst
	$(PYTHON) scripts/restart_report.py netlist build/backend/final/6_final.v --rst build/restarts/netlist.rst

# the parts of make test run side by side: the flow, the model's tests and the sign-off of the
# sources, then the checks on the placed database. Each prints its output whole when it ends
# (the flow and the reset check as they run), and the target fails if any part fails.
TEST_PARTS := test-models test-sources test-early test-floorplan test-floorplan-faults test-reset
.PHONY: test-flow $(TEST_PARTS)

test:
	$(MAKE) --no-print-directory -j -k --output-sync=target $(TEST_PARTS)

test-flow $(TEST_PARTS): export TIMEFORMAT = $@: %0R s

# one job at a time, since synthesis hands ORFS two goals that must not run side by side
test-flow:
	time $(MAKE) --no-print-directory -j1 ci-flow

# numpy's thread pool would take every core beside the other parts of make test
test-models:
	@time { set -e; for script in model/test_*.py; do echo "== $$script"; \
	  OPENBLAS_NUM_THREADS=4 OMP_NUM_THREADS=4 $(PYTHON) $$script; done; }

# two cores stay free for synthesis and the model's tests
SOURCE_CORES = $(shell cores=$$(nproc); echo $$(( cores > 3 ? cores - 2 : 1 )))

test-sources:
	time signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(SOURCE_CORES) --out build/signoff_test

test-early: test-flow
	time signoff run $(SIGNOFF) --early $(BUILD)/3_1_global.odb --out build/signoff_early

test-floorplan: test-flow
	time PLACED=$(BUILD)/3_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl

test-floorplan-faults: test-flow
	@time if PLACED=$(BUILD)/3_1_global.odb CHECK_FAULTS=tests/cases/floorplan_faults.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_faults.log 2>&1; then \
	  echo "check_floorplan passed a floorplan with planted faults"; exit 1; fi
	@for check in pins macros chains keepouts; do \
	  grep "^FAIL $$check:" $(BUILD)/check_faults.log || { echo "check_floorplan missed the planted $$check fault"; exit 1; }; done
	@grep "^FAIL chains:.*ends on a first stage [1-9]" $(BUILD)/check_faults.log || { echo "check_floorplan missed the chain that ends on a first stage"; exit 1; }
	@echo "check_floorplan failed on each planted fault, as it must"

# each planted RTL fault of tests/faults/faults.list must fail a bench run (outside CI, about 40 minutes)
.PHONY: planted-faults
planted-faults:
	bash tests/faults/run.sh

# the reset checks share their cell models, so they run one after the other
test-reset: test-flow
	time $(MAKE) --no-print-directory -j1 reset-xcheck reset-xcheck-bad

clean:
	rm -rf $(BUILD)

FORCE:

include mk/backend.mk
include mk/dft.mk

# the whole block from a clean checkout to GDS, then sign-off and the project's own scripts;
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
.PHONY: signoff picture
# Every part after the layout runs to its end, whatever the one before it gave, and
# the target fails if any part failed; a layout that was not built stops it
SIGNOFF_PARTS := power-sources sign-off backend-checks test-scripts dft-checks
SIGNOFF_PART_ARGS := SCAN_DB=$(BACKEND_FINAL)/6_final.odb
.PHONY: sign-off
signoff: place
	$(MAKE) --no-print-directory backend
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  echo "== make signoff: $$part"; \
	  $(MAKE) --no-print-directory $$part $(SIGNOFF_PART_ARGS) || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

sign-off:
	signoff run $(SIGNOFF) $(SIGNOFF_ARGS)


# the layout picture of the README, from the final database
# the database is no prerequisite, so a missing one fails here instead of starting a layout run
picture:
	PICTURE_DB=$(BACKEND_FINAL)/6_final.odb PICTURE_CELLS=$(BACKEND)/picture_cells.txt $(OPENROAD) scripts/layout_cells.tcl
	PICTURE_CELLS=$(BACKEND)/picture_cells.txt PICTURE_PNG=runs/img/layout.png $(PYTHON_EXE) scripts/layout_picture.py
