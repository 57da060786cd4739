"""Error bits of the ERROR register."""

UNBOUND = 1 << 0
BAD_KIND = 1 << 1
OUTSIDE = 1 << 2
TAG_REUSE = 1 << 3
DISABLED = 1 << 4
