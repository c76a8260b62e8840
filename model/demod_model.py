# ============================================================================
# demod_model.py
# Bit-exact reference model of demod
# ============================================================================

from dataclasses import dataclass, field

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

RANGES = {"k": (4, 256), "g": (4, 512), "d": (16, 1000), "n": (1, 2048)}

# Revision 1.1 (1.0 read ID 0xD301 and wrapped DROPPED modulo 2^16)
RESET_VALUES = {
    0x00: 0xD302,
    0x01: 0x0000,
    0x02: 0x0000,
    0x03: 0x0000,
    0x04: 0x0010,
    0x05: 0x000C,
    0x06: 0x0040,
    0x07: 0x002C,
    0x08: 0x0040,
    0x09: 0x002C,
    0x0A: 0x0100,
}

CONFIG_ADDRESSES = {
    ("k", 0): 0x04,
    ("k", 1): 0x05,
    ("g", 0): 0x06,
    ("g", 1): 0x07,
    ("d", 0): 0x08,
    ("d", 1): 0x09,
    ("n", 0): 0x0A,
    ("n", 1): 0x0A,
}


def clamp(name, value):
    least, most = RANGES[name]
    return min(max(value & 0xFFFF, least), most)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def vectoring(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for step, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
    return z & 0xFFFF, x


def rotation(x, y, angle):
    angle &= 0xFFFF
    if 16384 <= angle <= 49151:
        x, y, angle = -x, -y, angle - 32768
    else:
        angle = signed16(angle)
    for step, table_angle in enumerate(ANGLES):
        if angle >= 0:
            x, y, angle = x - (y >> step), y + (x >> step), angle - table_angle
        else:
            x, y, angle = x + (y >> step), y - (x >> step), angle + table_angle
    return x, y


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

@dataclass
class Config:
    k: int
    g: int
    d: int
    n: int


@dataclass
class Trace:
    start: int
    end: int = -1
    bins: list = field(default_factory=list)
    finished: bool = False


def corrected_samples(config, samples):
    """C(n) for every sample, as (real, imaginary)."""
    phi = []
    result = []
    for index, (xi, xq, yi, yq, ri, rq) in enumerate(samples):
        delta, _ = vectoring(4 * ri, 4 * rq)
        earlier = phi[index - config.d] if index >= config.d else 0
        phi.append((earlier + delta) & 0xFFFF)
        if index >= config.g:
            pxi, pxq, pyi, pyq = samples[index - config.g][:4]
            s_real = xi * pxi + xq * pxq + yi * pyi + yq * pyq
            s_imag = xq * pxi - xi * pxq + yq * pyi - yi * pyq
            psi = (phi[index] - phi[index - config.g]) & 0xFFFF
        else:
            s_real = s_imag = 0
            psi = phi[index]
        c_real, c_imag = rotation(s_real, s_imag, -psi)
        result.append((c_real >> 3, c_imag >> 3))
    return result


def form_traces(config, samples, starts):
    """Complete bins of every trace, with theta and amplitude.

    starts holds the sample indices flagged as trace starts (lane 0 of a
    valid word). Starts before D + G are ignored.
    """
    corrected = corrected_samples(config, samples)
    span = config.n * config.k
    traces = []
    current = None
    total = [0, 0]
    for index, (c_real, c_imag) in enumerate(corrected):
        if index in starts and index >= config.d + config.g:
            if current is not None and not current.finished:
                current.end = index
                current.finished = True
            current = Trace(start=index)
            traces.append(current)
            total = [0, 0]
        if current is None or current.finished:
            continue
        position = index - current.start
        total[0] += c_real
        total[1] += c_imag
        if (position + 1) % config.k == 0:
            theta, amplitude = vectoring(total[0], total[1])
            current.bins.append((theta, amplitude))
            total = [0, 0]
            if position + 1 == span:
                current.end = index + 1
                current.finished = True
    if current is not None and not current.finished:
        current.end = len(samples)
    return traces


# ----------------------------------------------------------------------------
# Unwrap and framing
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    trace: int
    bin: int
    theta: int
    amplitude: int
    phi: int
    seed: bool
    last: bool
    delivered: bool
    cut: bool = False


class Unwrapper:
    """Running phase of every bin and the seed count (section 5.4)."""

    def __init__(self):
        self.phase = [0] * 2048
        self.seed_count = 0

    def update(self, index, theta):
        seeded = index >= self.seed_count
        if seeded:
            self.phase[index] = sign_extend(theta, 16) & 0xFFFFFFFF
        else:
            step = signed16(theta - self.phase[index])
            self.phase[index] = (self.phase[index] + step) & 0xFFFFFFFF
        return self.phase[index], seeded

    def written(self, index):
        self.seed_count = max(self.seed_count, index + 1)

    def clear_seed_count(self):
        self.seed_count = 0


def frame(config, traces, restart_follows, resume=None):
    """Beats leaving the block when nothing overflows.

    A bin other than N-1 is held until the next bin or trace start, so the
    last complete bin of an unfinished trace stays held. A restart drops it
    and closes an open trace with a cut beat.

    resume is the number of the first trace written after a stream reset.
    The seed count is 0 while the FIFO is not ready, and no bin is written
    between the reset and that trace, so the count starts again from there.
    """
    unwrap = Unwrapper()
    beats = []
    for number, trace in enumerate(traces):
        if number == resume:
            unwrap.clear_seed_count()
        count = len(trace.bins)
        for index, (theta, amplitude) in enumerate(trace.bins):
            held = not trace.finished and index == count - 1
            phi, seeded = unwrap.update(index, theta)
            last = trace.finished and index == count - 1
            beats.append(Beat(number, index, theta, amplitude, phi, seeded,
                              last, not held))
            if not held:
                unwrap.written(index)
    closing_cut = False
    if traces and restart_follows:
        tail = traces[-1]
        closing_cut = not tail.finished and len(tail.bins) >= 2
    return beats, closing_cut
