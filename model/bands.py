"""Band sets: NCO frequency word and the modulator's loop fields for a carrier and a notch."""

import functools

from modulator import design_loop, encode_fields


@functools.lru_cache(maxsize=None)
def band_set(carrier, notch=None):
    """Twenty 64-bit words for a carrier and an optional notch, both in cycles per output sample."""
    if not -0.5 <= carrier < 0.5:
        raise ValueError("carrier outside -0.5 to 0.5")
    frequency_word = round(carrier * 2 ** 32) % 2 ** 32
    return [frequency_word] + encode_fields(*design_loop(carrier, notch))


# carriers across both halves of the band, notches on either side at several distances
BANDS = [
    (0.0500, -0.0500),
    (0.0800, 0.2300),
    (0.1100, -0.0400),
    (0.1400, 0.3100),
    (0.1700, 0.0700),
    (0.2000, -0.1500),
    (0.2300, 0.3800),
    (0.2600, 0.1100),
    (0.3000, 0.4600),
    (0.3400, 0.2400),
    (0.3800, -0.4300),
    (0.4300, 0.2700),
    (-0.0700, 0.1200),
    (-0.1600, -0.3200),
    (-0.2500, -0.0900),
    (-0.3600, 0.4400),
]

# in-band noise of release 1.1's loop on each band (dB), which the loop of every band must beat
RELEASE_1_1_IN_BAND_DB = (-27.9, -34.0, -34.1, -34.3, -28.0, -35.5, -34.4, -34.1,
                          -34.2, -27.9, -34.6, -34.2, -34.9, -34.2, -34.1, -34.8)
