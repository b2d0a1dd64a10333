# Vectoring CORDIC

import math

ITERATIONS = 16
GUARD_LIMIT = 1 << 17

ATAN_TABLE = [int(math.floor(math.atan(2.0 ** -i) * 32768 / math.pi + 0.5)) for i in range(ITERATIONS)]


def cordic(x, y):
    """Return (magnitude, phase) of a 16-bit complex amplitude."""
    if x == 0 and y == 0:
        return 0, 0

    # Rotate into the right half plane
    if x < 0 and y >= 0:
        x, y, z = y, -x, 16384
    elif x < 0:
        x, y, z = -y, x, -16384
    else:
        z = 0

    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]

        # The two guard bits must hold every intermediate value
        assert -GUARD_LIMIT <= x < GUARD_LIMIT and -GUARD_LIMIT <= y < GUARD_LIMIT

    return (x >> 1) & 0xFFFF, z & 0xFFFF
