"""Patch geometry and the neighbor state of one engine."""

from collections import namedtuple

ABOVE_UNITS = 2048
LEFT_ROWS = 32


class Geometry(namedtuple("Geometry", "width height ctu")):
    """Width and height in 4-pixel units, ctu 0 for 64 and 1 for 128 pixels."""

    @classmethod
    def from_registers(cls, width, height, ctu):
        width = min(max(width, 1), 2048)
        height = min(max(height, 1), 1024)
        return cls(width, height, ctu & 1)

    @property
    def ctu_rows(self):
        return 32 if self.ctu else 16


def size_shift(size):
    return min(size, 4)


def cu_units(size):
    return 2 << size_shift(size)


def state_skip(state):
    return (state >> 3) & 1


def state_size(state):
    return state & 7


class NeighborState:
    """Above and left arrays of {skip, size} per 4-pixel unit."""

    def __init__(self, geometry):
        self.geometry = geometry
        self.above = [0] * ABOVE_UNITS
        self.left = [0] * LEFT_ROWS

    def inside(self, x, y):
        return x < self.geometry.width and y < self.geometry.height

    def neighbors(self, x, y):
        """Return (left, above) states, None where unavailable."""
        if not self.inside(x, y):
            return None, None
        left = self.left[y % self.geometry.ctu_rows] if x > 0 else None
        above = self.above[x] if y > 0 else None
        return left, above

    def write_cu(self, x, y, size, skip):
        if not self.inside(x, y):
            return
        s = size_shift(size)
        units = cu_units(size)
        state = (skip << 3) | s
        x_aligned = x & ~(units - 1)
        y_aligned = y & ~(units - 1)
        for u in range(x_aligned, x_aligned + units):
            if u < ABOVE_UNITS:
                self.above[u] = state
        for v in range(y_aligned, y_aligned + units):
            self.left[v % self.geometry.ctu_rows] = state
