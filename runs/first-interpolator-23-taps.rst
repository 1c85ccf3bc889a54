First interpolator at 23 taps
=============================

The block was 79,508 synthesized cells with the first interpolator at 35
taps, against the specification's size of about 50,000 instances, and the
specification accepts 23 to 47 taps. The tap count was set to 23 in the RTL
(``FirstTaps`` and the parameter defaults) and in the model, the cases were
written again by ``model/make_cases.py``, and the block was synthesized with
``make synth`` (settings of ``flow/config.mk`` unchanged).

.. list-table::
   :header-rows: 1

   * - unit
     - 35 taps (frozen RTL)
     - 23 taps
   * - ``u_first``
     - 10,380
     - 5,432
   * - ``u_mixer``
     - 29,522
     - 29,599
   * - ``u_modulator``
     - 23,115
     - 22,963
   * - ``u_second``
     - 8,891
     - 8,891
   * - rest of the block
     - 7,600
     - 7,600
   * - total
     - 79,508
     - 74,485

The mixer and the modulator moved by 77 and -152 cells with unchanged RTL,
which is the spread of ABC's mapping between runs. The first interpolator's
register stages do not depend on the tap count, so the latency stays 29
cycles, and every bench run measured 29 with a spread of 0.

.. code-block:: text

   first 23       63.5          58.7    0.01009       58.5     16        23      16
   image_rejection_of_the_chain             ok
   19 passed, 0 failed
   PASS  bench        18 of 18 items passed, 124 s

The chain's image of a tone at 0.3 of the input rate is -61.42 dBc, against
the plan's earlier -80 dBc, and the plan now states 58.7 dB over the stopband
and -61.4 dBc for that tone. The size stays open at 74,485 cells. Not run:
coverage, mutants, gate-level simulation, placement and timing on the 23-tap
netlist.
