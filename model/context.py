"""Context estimates: mix, log-domain LPS probability and update."""

INITIAL = 32768
LP_MAX = 2047
BYPASS_LP = 256


def mix(pf, ps):
    return (pf + ps) >> 1


def lps_probability(pm):
    """Return (mps, q) of a mixed estimate."""
    mps = (pm >> 15) & 1
    q = 65536 - pm if mps else pm
    return mps, q


def log_probability(q):
    """LPS probability in units of 1/256 bit."""
    n = q.bit_length() - 1
    f = ((q << 8) >> n) & 255
    return min(256 * (16 - n) - f, LP_MAX)


def update(pf, ps, b):
    if b:
        pf = pf + ((65536 - pf) >> 4)
        ps = ps + ((65536 - ps) >> 7)
    else:
        pf = pf - (pf >> 4)
        ps = ps - (ps >> 7)
    return pf, ps


class ContextStore:
    """256 contexts of one patch, each {ps, pf}."""

    def __init__(self):
        self.estimates = {}

    def get(self, ctx):
        return self.estimates.get(ctx, (INITIAL, INITIAL))

    def probability(self, ctx):
        """Return (pm, mps, lp) of a context."""
        pm = mix(*self.get(ctx))
        mps, q = lps_probability(pm)
        return pm, mps, log_probability(q)

    def update(self, ctx, b):
        self.estimates[ctx] = update(*self.get(ctx), b)
