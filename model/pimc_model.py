import heapq
from collections import deque
from operator import mul

import gen_tables

# cycle constants fixed by the RTL, calibrated against it; c(n) is the port cycle of strobe n
C_READY = 9  # first cycle after the release that accepts a strobe
TOP_RELEASE = 3  # cycles after the release in which the top ignores the stream
SHIFT_STAGE = 0  # BASIS_SHIFT is sampled for strobe n at c(n) plus this
NCO_STAGE = 0  # the NCO step after strobe n is sampled at c(n) plus this
OUT_STAGE = 18  # ALIGN_DELAY and ENABLE are sampled for strobe n at c(n) plus this
L_OUT = 32  # clean_tvalid of strobe n at c(n) plus this
L_PASS = 71  # pass of local band 0 starts at c(16m+15) plus this
T_CAP = 13  # capture at the pass start plus this
T_REP = 13  # replica at the filter bank's rep port at the pass start plus this
L_SMP = 15  # a strobe reaches the filter bank's smp port at c(n) plus this
K_REP = 7  # replicas of block m are judged at the filter bank's port cycle of strobe 16m+64 plus this
S0 = 7  # slot 0 starts this many cycles after the release
W_OFF = 54
G_READY = 41  # a g <= 0 reload acts at the slot start plus this
UPD_LAST_WRITE = 91  # last write of an update from the slot start, as UPD_CYCLES_MAX shows it
SLOT_CYCLES = 96
REPLICA_LATENCY = 80
APB_EFFECT_LOCKED = 4  # a register write takes effect at T + 20 + this with the locked APB clock
APB_EFFECT_FREE = 28  # nominal effect at T plus this with the free-running APB clock
CFG_DELAY = 3  # a slice acts on a register value this many cycles after its effect
PULSE_DELAY = 4  # restart and clear act in the slices this many cycles after the write's effect
WIN_DELAY = 5  # a window access reaches the weight macro this many cycles after the decision
WIN_HOLD = 2  # a held window write lands this many cycles after the update's last write
TX_PERIOD = 8  # strobes in one period of the 31-cycles-per-8 cadence
TX_GUARD = 10  # strobes after a realignment or an underrun before a departure is judged against the period before
TX_PRIME = 8  # takes in a row, without realignment, that set primed
ACK_DELAY = 40  # an APB transfer ends within this many cycles of the decision
RESET_OUT_CUT = 0  # outputs from the reset assertion plus this are lost

TIMING_NAMES = (
    "C_READY", "TOP_RELEASE", "SHIFT_STAGE", "NCO_STAGE", "OUT_STAGE", "L_OUT", "L_PASS", "T_CAP", "T_REP",
    "L_SMP", "K_REP", "S0", "W_OFF", "G_READY", "UPD_LAST_WRITE", "SLOT_CYCLES", "REPLICA_LATENCY",
    "APB_EFFECT_LOCKED", "APB_EFFECT_FREE", "CFG_DELAY", "PULSE_DELAY", "WIN_DELAY", "WIN_HOLD", "ACK_DELAY",
    "RESET_OUT_CUT",
)

PROTO = gen_tables.prototype()
NCO_SINE = gen_tables.nco_quarter_sine()
TWIDDLE = gen_tables.twiddles()
RECIP_SEED = gen_tables.reciprocal_seeds()

TAPS = 8
BANDS = 16
LOCAL_BANDS = 4
SLICES = 4

ID_VALUE = 0x504D4331
REG_RESET = {
    "ctrl": 0,
    "basis_shift": 16,
    "nco_freq": 0,
    "align_delay": 128,
    "lambda_shift": 7,
    "p_init": 0xD8,
    "upd_floor": 0,
}
REG_ADDRESS = {
    0x000: "ctrl",
    0x008: "basis_shift",
    0x00C: "nco_freq",
    0x010: "align_delay",
    0x014: "lambda_shift",
    0x018: "p_init",
    0x01C: "upd_floor",
}
ADDRESS_OF = {name: address for address, name in REG_ADDRESS.items()}
ADDR_STATUS = 0x004
ADDR_ID = 0x020

STATUS_RX_OVERRUN = 1 << 0
STATUS_TX_UNDERRUN = 1 << 1
STATUS_TX_OVERRUN = 1 << 2
STATUS_REP_MISSING = 1 << 3
STATUS_P_RELOAD = 1 << 4
STATUS_BUSY = 1 << 8

CTRL_ENABLE = 1 << 0
CTRL_ADAPT = 1 << 1
CTRL_RESTART = 1 << 2
CTRL_CLEAR = 1 << 3

KIND_WRITE = 1
KIND_READ = 2
KIND_FIGURE = 3
KIND_WRITE_RESET = 4

# event phases inside one core cycle
PH_REG = 1
PH_STREAM = 2
PH_STAGE = 3
PH_SLOT = 4
PH_DECIDE = 5
PH_READ = 6
PH_WRITE = 7


def counter_address(slice_index, counter):
    return 0x040 + 0x10 * slice_index + 4 * counter


def window_address(slice_index, band, tap, part):
    return 0x400 + 0x100 * slice_index + 0x40 * band + 8 * tap + 4 * part


# arithmetic primitives

def rnd(value, k):
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def mag1(value):
    return value if value >= 0 else -value - 1


def msb(value):
    return value.bit_length() - 1 if value > 0 else 0


def shr(value, shift):
    if shift >= 0:
        return value << shift
    if shift < -62:
        return 0
    return rnd(value, -shift)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack16(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack16(word):
    word = int(word)
    return signed(word, 16), signed(word >> 16, 16)


# basis generator

def nco_sin_cos(phase):
    index = (phase >> 22) & 0x3FF
    quadrant = index >> 8
    k = index & 0xFF
    low = NCO_SINE[k]
    high = NCO_SINE[255 - k]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def basis_sample(xi, xq, basis_shift, phase):
    magnitude = xi * xi + xq * xq
    si = sat((xi * magnitude) >> basis_shift, 24)
    sq = sat((xq * magnitude) >> basis_shift, 24)
    sin, cos = nco_sin_cos(phase)
    ri = si * cos - sq * sin
    rq = si * sin + sq * cos
    return sat(rnd(ri, 14), 16), sat(rnd(rq, 14), 16)


# filter bank

def _jpow(i, q, power):
    power &= 3
    if power == 0:
        return i, q
    if power == 1:
        return -q, i
    if power == 2:
        return -i, -q
    return q, -i


def _rotate(i, q, t):
    if t == 0:
        return i, q
    cos, sin = TWIDDLE[t]
    return rnd(i * cos - q * sin, 14), rnd(i * sin + q * cos, 14)


def transform16(in_i, in_q, saturate):
    stage = [[None] * 4 for _ in range(4)]
    for p0 in range(4):
        for k0 in range(4):
            acc_i = acc_q = 0
            for p1 in range(4):
                a, b = _jpow(in_i[4 * p1 + p0], in_q[4 * p1 + p0], k0 * p1)
                acc_i += a
                acc_q += b
            stage[p0][k0] = _rotate(acc_i, acc_q, k0 * p0)
    out_i = [0] * 16
    out_q = [0] * 16
    for k0 in range(4):
        for k1 in range(4):
            acc_i = acc_q = 0
            for p0 in range(4):
                b_i, b_q = stage[p0][k0]
                a, b = _jpow(b_i, b_q, k1 * p0)
                acc_i += a
                acc_q += b
            if saturate:
                acc_i = sat(acc_i, 23)
                acc_q = sat(acc_q, 23)
            out_i[k0 + 4 * k1] = acc_i
            out_q[k0 + 4 * k1] = acc_q
    return out_i, out_q


# samples(n) is zero for a negative or unwritten index
def analysis_block(samples, block):
    v_i = [0] * 16
    v_q = [0] * 16
    base = 16 * block + 15
    for p in range(16):
        acc_i = acc_q = 0
        for l in range(4):
            coefficient = PROTO[p + 16 * l]
            a_i, a_q = samples(base - p - 16 * l)
            acc_i += coefficient * a_i
            acc_q += coefficient * a_q
        v_i[p] = rnd(acc_i, 11)
        v_q[p] = rnd(acc_q, 11)
    return transform16(v_i, v_q, True)


def synthesis_transform(y_i, y_q):
    z_i, z_q = transform16(y_i, y_q, False)
    return [sat(rnd(v, 7), 16) for v in z_i], [sat(rnd(v, 7), 16) for v in z_q]


# history[l] is z' of block m - l, or None for a block read as zero
def synthesis_outputs(history):
    out = []
    for i in range(16):
        acc_i = acc_q = 0
        index = (i + 1) % 16
        for l in range(4):
            block = history[l]
            if block is None:
                continue
            coefficient = PROTO[i + 16 * l]
            acc_i += coefficient * block[0][index]
            acc_q += coefficient * block[1][index]
        out.append((sat(rnd(acc_i, 14), 16), sat(rnd(acc_q, 14), 16)))
    return out


# filter pass

def filter_pass(weights, regressor, d):
    acc_i = acc_q = 0
    for (w_i, w_q), (u_i, u_q) in zip(weights, regressor):
        acc_i += w_i * u_i + w_q * u_q
        acc_q += w_i * u_q - w_q * u_i
    y = (sat(rnd(acc_i, 20), 23), sat(rnd(acc_q, 20), 23))
    e = (sat(d[0] - y[0], 23), sat(d[1] - y[1], 23))
    return y, e


# update arithmetic, one function per step

def step_energy(u):
    return sum((i >> 8) * (i >> 8) + (q >> 8) * (q >> 8) for i, q in u)


def step_scale(u):
    union = 0
    for i, q in u:
        union |= mag1(i) | mag1(q)
    su = 21 - msb(union)
    return su, [(i << su, q << su) for i, q in u]


def step_read_p(state, p_init):
    if state.p_init:
        m_i = [(1 << 15) if r == c else 0 for r in range(TAPS) for c in range(TAPS)]
        m_q = [0] * (TAPS * TAPS)
        exponent = p_init
        pmag = 1 << 15
    else:
        m_i, m_q, exponent, pmag = state.m_i, state.m_q, state.exponent, state.pmag
    sh = 15 - msb(pmag) if pmag else 0
    if sh >= 0:
        mr_i = [v << sh for v in m_i]
        mr_q = [v << sh for v in m_q]
    else:
        mr_i = [v >> 1 for v in m_i]
        mr_q = [v >> 1 for v in m_q]
    er = min(exponent - sh, p_init)
    return mr_i, mr_q, er


def step_pi(mr_i, mr_q, un):
    u_i = [u[0] for u in un]
    u_q = [u[1] for u in un]
    pi = []
    for row in range(0, TAPS * TAPS, TAPS):
        row_i = mr_i[row:row + TAPS]
        row_q = mr_q[row:row + TAPS]
        acc_i = sum(map(mul, row_i, u_i)) - sum(map(mul, row_q, u_q))
        acc_q = sum(map(mul, row_i, u_q)) + sum(map(mul, row_q, u_i))
        pi.append((rnd(acc_i, 19), rnd(acc_q, 19)))
    return pi


def step_g(un, pi):
    return sum(u_i * p_i + u_q * p_q for (u_i, u_q), (p_i, p_q) in zip(un, pi))


def step_gamma(g, er, su, lambda_shift):
    pg = msb(g)
    gm = g >> (pg - 15) if pg >= 15 else g << (15 - pg)
    xg = pg - 15 + er - 2 * su + 19
    lm = (1 << 16) - (1 << (16 - lambda_shift))
    xl = -16
    xm = max(xg, xl)
    total = (gm >> (xm - xg)) + (lm >> (xm - xl))
    if total >= 1 << 16:
        gamma_m, gamma_x = total >> 1, xm + 1
    else:
        gamma_m, gamma_x = total, xm
    if gamma_x < -16 or (gamma_x == -16 and gamma_m < lm):
        gamma_m, gamma_x = lm, -16
    return gamma_m, gamma_x


def step_reciprocal(gamma_m):
    r0 = RECIP_SEED[(gamma_m >> 10) & 31]
    q = (gamma_m * r0) >> 15
    c = (1 << 17) - q
    return (r0 * c) >> 16


def step_gain(pi, r1):
    return [(rnd(p_i * r1, 16), rnd(p_q * r1, 16)) for p_i, p_q in pi]


def step_weights(weights, gain, e, er, su, gamma_x):
    sw = er - su - gamma_x + 24
    e_i, e_q = e
    out = []
    for (w_i, w_q), (k_i, k_q) in zip(weights, gain):
        t_i = k_i * e_i + k_q * e_q
        t_q = k_q * e_i - k_i * e_q
        out.append((sat(w_i + sat(shr(t_i, sw), 25), 23), sat(w_q + sat(shr(t_q, sw), 25), 23)))
    return out


def step_p(mr_i, mr_q, gain, pi, er, su, gamma_x, lambda_shift):
    sp = er - 2 * su - gamma_x + 23
    scale = (1 << lambda_shift) + 1
    shift = 2 * lambda_shift
    half = 1 << (shift - 1)
    high19, low19 = (1 << 18) - 1, -(1 << 18)
    high18 = (1 << 17) - 1

    # shr(x, sp) as ((x << left) + bias) >> right, with a multiplier of 0 for a shift beyond 62
    if sp >= 0:
        left, bias, right, keep = sp, 0, 0, 1
    elif sp >= -62:
        left, bias, right, keep = 0, 1 << (-sp - 1), -sp, 1
    else:
        left, bias, right, keep = 0, 0, 0, 0
    q_i = [0] * (TAPS * TAPS)
    q_q = [0] * (TAPS * TAPS)
    for row in range(TAPS):
        k_i, k_q = gain[row]
        for col in range(row, TAPS):
            p_i, p_q = pi[col]
            d_i = min(max(keep * ((((k_i * p_i + k_q * p_q) << left) + bias) >> right), low19), high19)
            d_q = min(max(keep * ((((k_q * p_i - k_i * p_q) << left) + bias) >> right), low19), high19)
            n_i = mr_i[TAPS * row + col] - d_i
            n_q = mr_q[TAPS * row + col] - d_q
            v_i = n_i + ((n_i * scale + half) >> shift)
            v_q = n_q + ((n_q * scale + half) >> shift)
            if row == col:
                v_i = min(max(v_i + 8, -high18), high18)
                v_q = 0
            else:
                v_i = min(max(v_i, -high18), high18)
                v_q = min(max(v_q, -high18), high18)
            q_i[TAPS * row + col] = v_i
            q_q[TAPS * row + col] = v_q
            q_i[TAPS * col + row] = v_i
            q_q[TAPS * col + row] = -v_q
    return q_i, q_q


def step_state(q_i, q_q, er):
    pmag = 0
    for row in range(TAPS):
        for col in range(row, TAPS):
            pmag |= mag1(q_i[TAPS * row + col]) | mag1(q_q[TAPS * row + col])
    return er, pmag


class BandState:
    def __init__(self):
        self.m_i = [0] * (TAPS * TAPS)
        self.m_q = [0] * (TAPS * TAPS)
        self.exponent = 0
        self.pmag = 0
        self.p_init = True

    def copy(self):
        other = BandState()
        other.m_i = list(self.m_i)
        other.m_q = list(self.m_q)
        other.exponent = self.exponent
        other.pmag = self.pmag
        other.p_init = self.p_init
        return other


class UpdateResult:
    __slots__ = ("reload", "weights", "m_i", "m_q", "exponent", "pmag", "trace")


# steps 2 to 11, the energy test is the slot's
def rls_update(state, u, e, weights, lambda_shift, p_init, trace=False):
    result = UpdateResult()
    result.trace = None
    su, un = step_scale(u)
    mr_i, mr_q, er = step_read_p(state, p_init)
    pi = step_pi(mr_i, mr_q, un)
    g = step_g(un, pi)
    if trace:
        result.trace = {"su": su, "un": un, "mr_i": mr_i, "mr_q": mr_q, "er": er, "pi": pi, "g": g}
    if g <= 0:
        result.reload = True
        return result
    gamma_m, gamma_x = step_gamma(g, er, su, lambda_shift)
    r1 = step_reciprocal(gamma_m)
    gain = step_gain(pi, r1)
    result.reload = False
    result.weights = step_weights(weights, gain, e, er, su, gamma_x)
    result.m_i, result.m_q = step_p(mr_i, mr_q, gain, pi, er, su, gamma_x, lambda_shift)
    result.exponent, result.pmag = step_state(result.m_i, result.m_q, er)
    if trace:
        result.trace.update(gamma_m=gamma_m, gamma_x=gamma_x, r1=r1, gain=gain)
    return result


def apply_update(state, result):
    state.m_i = result.m_i
    state.m_q = result.m_q
    state.exponent = result.exponent
    state.pmag = result.pmag
    state.p_init = False


# cycle model of pimc_top

class Snapshot:
    __slots__ = ("band", "pass_start", "u", "d", "e", "fresh")


class Update:
    __slots__ = ("slice", "band", "start", "result", "aborted", "done", "first_write")


class Slice:
    def __init__(self):
        self.history = [[] for _ in range(LOCAL_BANDS)]
        self.weight_log = [[[(-1, 0, 0, False)] for _ in range(TAPS)] for _ in range(LOCAL_BANDS)]
        self.bands = [BandState() for _ in range(LOCAL_BANDS)]
        self.capture = None
        self.last_first_write = [-1] * LOCAL_BANDS
        self.restart_cycle = -1
        self.update = None
        self.pending_window = None
        self.passes = {}
        self.upd_count = 0
        self.upd_cycles_max = 0
        self.refresh_max = 0
        self.last_start = [None] * LOCAL_BANDS

    def weight_at(self, band, tap, cycle):
        log = self.weight_log[band][tap]
        for index in range(len(log) - 1, -1, -1):
            visible, w_i, w_q, valid = log[index]
            if visible <= cycle:
                return (w_i, w_q) if valid else (0, 0)
        raise AssertionError("weight log pruned too far")

    def log_weight(self, band, tap, visible, w_i, w_q, valid):
        log = self.weight_log[band][tap]
        log.append((visible, w_i, w_q, valid))
        if len(log) > 8:
            del log[:-4]


class ApbOp:
    __slots__ = ("kind", "start", "address", "data", "mask", "figure", "pslverr", "rdata", "decide", "end")

    def __init__(self, kind, start, address, data=0, mask=0xFFFFFFFF, figure=0):
        self.kind = kind
        self.start = start
        self.address = address
        self.data = data & 0xFFFFFFFF
        self.mask = mask
        self.figure = figure
        self.pslverr = None
        self.rdata = None
        self.decide = None
        self.end = None


class Result:
    def __init__(self):
        self.outputs = []
        self.ops = []
        self.trace = None


class Trace:
    def __init__(self):
        self.epochs = []
        self.slots = []
        self.pass_starts = []
        self.weight_writes = []
        self.window_writes = []
        self.restarts = []
        self.snapshots = []


# stream record between two core resets
class Epoch:
    def __init__(self, release):
        self.release = release
        self.strobe_cycles = []
        self.tx_taken = []
        self.basis = []
        self.rx = []
        self.yhat = {}
        self.clean = {}


def decode(address):
    if address & 3:
        return None
    if address in REG_ADDRESS:
        return ("reg", REG_ADDRESS[address])
    if address == ADDR_STATUS:
        return ("status",)
    if address == ADDR_ID:
        return ("id",)
    if 0x040 <= address < 0x080:
        counter = (address >> 2) & 3
        if counter == 3:
            return None
        return ("counter", (address - 0x040) >> 4, counter)
    if 0x400 <= address < 0x800:
        offset = address - 0x400
        return ("window", offset >> 8, (offset >> 6) & 3, (offset >> 3) & 7, (offset >> 2) & 1)
    return None


class PimcModel:
    def __init__(self, locked=True, timing=None, trace=False, apb_skew=0):
        values = {name: globals()[name] for name in TIMING_NAMES}
        if timing:
            unknown = set(timing) - set(values)
            if unknown:
                raise KeyError(f"unknown timing constants {sorted(unknown)}")
            values.update(timing)
        self.timing = values
        for name, value in values.items():
            setattr(self, name.lower(), value)
        if self.t_cap < TAPS:
            raise ValueError("T_CAP must follow the last weight read of a pass")
        if self.l_pass <= max(self.shift_stage, self.nco_stage):
            raise ValueError("L_PASS must follow the basis stage")
        self.locked = locked
        self.apb_skew = apb_skew
        self.tracing = trace

    # scheduling

    def _at(self, cycle, phase, action, *args):
        heapq.heappush(self.events, (cycle, phase, self.sequence, action, args))
        self.sequence += 1

    def _run_events(self, cycle, last_phase):
        events = self.events
        while events and events[0][0] == cycle and events[0][1] <= last_phase:
            _, phase, _, action, args = heapq.heappop(events)
            self.phase = phase
            action(*args)

    # register file

    def _reg(self, name, cycle):
        history = self.reg_history[name]
        for index in range(len(history) - 1, -1, -1):
            if history[index][0] <= cycle:
                return history[index][1]
        return history[0][1]

    def _set_reg(self, name, cycle, value):
        history = self.reg_history[name]
        history.append((cycle, value))
        if len(history) > 16:
            del history[:-8]

    def _p_init_signed(self, cycle):
        return signed(self._reg("p_init", cycle), 8)

    def _busy(self):
        return any(s.update is not None for s in self.slices)

    # reset

    def _core_reset_state(self, cycle):
        self.events = []
        self.in_reset = True
        self.reg_history = {name: [(cycle, value)] for name, value in REG_RESET.items()}
        self.status = 0
        self.stage_i = 0
        self.stage_q = 0
        self.slices = [Slice() for _ in range(SLICES)]
        self.fifo = deque()
        self.primed = False
        self.tx_formed = False
        self.tx_clean = 0
        self.tx_guard = TX_GUARD
        self.tx_above = [False] * (TX_PERIOD + 2)
        self.tx_below = [False] * (TX_PERIOD - 1)
        self.phase_acc = 0
        self.last_accept = None
        self.strobes = 0
        self.strobe_cycle = []
        self.tx_taken = []
        self.basis = []
        self.rx = []
        self.blocks = {}
        self.replicas = {}
        self.zblocks = {}
        self.yhat = {}
        self.pass_starts = {}
        self.epoch = None

    def _release(self, cycle):
        self.in_reset = False
        self.release = cycle
        self.epoch = Epoch(cycle)
        self.epoch.strobe_cycles = self.strobe_cycle
        self.epoch.tx_taken = self.tx_taken
        self.epoch.basis = self.basis
        self.epoch.rx = self.rx
        if self.trace is not None:
            self.trace.epochs.append(self.epoch)
        self._at(cycle + self.s0, PH_SLOT, self._slot, 0)

    # stream input

    def _stream(self, cycle, tx_valid, tx_data, rx_valid, rx_data):
        if cycle < self.release + self.top_release:
            return
        if rx_valid:
            accept = cycle >= self.release + self.c_ready and (
                self.last_accept is None or cycle - self.last_accept >= 3)
            sample = self._fifo_pop()
            if accept:
                self.last_accept = cycle
                self._accept(cycle, sample, unpack16(rx_data))
            else:
                self.status |= STATUS_RX_OVERRUN
        if tx_valid:
            if len(self.fifo) == 4:
                self.fifo.popleft()
                self.status |= STATUS_TX_OVERRUN
                self.primed = False
                self.tx_clean = 0
            self.fifo.append((unpack16(tx_data), cycle))

    def _fifo_pop(self):
        # The transmit buffer at a strobe, accepted or dropped (specification, "Transmit
        # elastic buffer"). tx_above[i] and tx_below[i] hold whether the strobe i + 1 before
        # found more or fewer than two entries; a strobe that takes nothing counts as one
        # that found two, and a realigning strobe as one that found one entry fewer.
        fill = len(self.fifo)
        above, below = self.tx_above, self.tx_below
        if fill == 0:
            self.tx_formed = False
        period_high = 1 + sum(above[:TX_PERIOD - 1]) >= TX_PERIOD - 1
        new_high = (self.tx_guard == TX_GUARD and above[0] and above[1]
                    and not any(above[TX_PERIOD - 1:TX_PERIOD + 2]))
        realign = fill > 2 and (period_high or new_high)
        take = fill >= 2 or (fill == 1 and self.tx_formed and not any(below))
        self.tx_guard = min(self.tx_guard + 1, TX_GUARD)
        sample = None
        if take:
            if realign:
                self.fifo.popleft()
                self.tx_guard = 0
                self.tx_clean = 0
            else:
                if self.tx_clean == TX_PRIME - 1:
                    self.primed = True
                self.tx_clean = min(self.tx_clean + 1, TX_PRIME - 1)
            if fill >= 2:
                self.tx_formed = True
            sample = self.fifo.popleft()
            found_above = fill - int(realign) > 2
            found_below = fill < 2
        else:
            if self.primed:
                self.status |= STATUS_TX_UNDERRUN
                self.tx_guard = 0
            self.primed = False
            self.tx_clean = 0
            found_above = found_below = False
        self.tx_above = [found_above] + above[:-1]
        self.tx_below = [found_below] + below[:-1]
        return sample

    def _accept(self, cycle, sample, rx):
        n = self.strobes
        self.strobes += 1
        self.strobe_cycle.append(cycle)
        self.rx.append(rx)
        self.basis.append(None)
        self.tx_taken.append(sample)
        self._at(cycle + max(self.shift_stage, self.nco_stage), PH_STAGE, self._basis_stage, n, cycle)
        self._at(cycle + self.out_stage, PH_STAGE, self._output_stage, n, cycle)
        if n % 16 == 15:
            block = n // 16
            for q in range(LOCAL_BANDS):
                start = cycle + self.l_pass + 10 * q
                self.pass_starts[start] = q
                self._at(start + TAPS - 1, PH_READ, self._pass, block, q, start)
                self._at(start + self.t_cap, PH_READ, self._capture, block, q, start)
                if self.trace is not None:
                    self.trace.pass_starts.append((start, q, block))
        if n % 16 == 0 and n >= 64:
            self._at(cycle + self.l_smp + self.k_rep, PH_READ, self._synthesis, n // 16 - 4)

    def _basis_stage(self, n, cycle):
        shift = self._reg("basis_shift", cycle + self.shift_stage) & 0x1F
        step = self._reg("nco_freq", cycle + self.nco_stage)
        sample = self.tx_taken[n]
        if sample is None:
            self.basis[n] = (0, 0)
        else:
            (xi, xq), _ = sample
            self.basis[n] = basis_sample(xi, xq, shift, self.phase_acc)
        self.phase_acc = (self.phase_acc + step) & 0xFFFFFFFF

    def _output_stage(self, n, cycle):
        stage = cycle + self.out_stage
        delay = self._reg("align_delay", stage) & 0xFF
        enable = self._reg("ctrl", stage) & CTRL_ENABLE
        received = self.rx[n - delay] if n - delay >= 0 else (0, 0)
        if n >= self.replica_latency:
            t = n - self.replica_latency
            if t not in self.yhat:
                raise AssertionError(f"replica {t} not synthesized before strobe {n}")
            replica = self.yhat[t]
        else:
            replica = (0, 0)
        if enable:
            clean = (sat(received[0] - replica[0], 16), sat(received[1] - replica[1], 16))
        else:
            clean = received
        self.pending_outputs.append((cycle + self.l_out, pack16(*clean)))
        if self.trace is not None:
            self.epoch.clean[n] = clean

    # filter bank

    def _block(self, block):
        cached = self.blocks.get(block)
        if cached is None:
            basis = self.basis
            rx = self.rx
            xb = analysis_block(lambda n: basis[n] if n >= 0 else (0, 0), block)
            xr = analysis_block(lambda n: rx[n] if n >= 0 else (0, 0), block)
            cached = (xb, xr)
            self.blocks[block] = cached
            self.blocks.pop(block - 4, None)
        return cached

    def _synthesis(self, block):
        replicas = self.replicas.pop(block, None)
        cycle = self.cycle
        if replicas is not None and len(replicas) == BANDS and all(a <= cycle for a, _ in replicas.values()):
            y_i = [replicas[k][1][0] for k in range(BANDS)]
            y_q = [replicas[k][1][1] for k in range(BANDS)]
            self.zblocks[block] = synthesis_transform(y_i, y_q)
        else:
            self.zblocks[block] = None
            self.status |= STATUS_REP_MISSING
        history = [self.zblocks.get(block - l) for l in range(4)]
        for i, value in enumerate(synthesis_outputs(history)):
            self.yhat[16 * block + i] = value
        self.zblocks.pop(block - 4, None)
        for i in range(16):
            self.yhat.pop(16 * (block - 8) + i, None)
        if self.trace is not None:
            for i in range(16):
                self.epoch.yhat[16 * block + i] = self.yhat[16 * block + i]

    # slices

    def _pass(self, block, q, start):
        xb, xr = self._block(block)
        replicas = self.replicas.setdefault(block, {})
        for s, slc in enumerate(self.slices):
            k = 4 * q + s
            u0 = (xb[0][k], xb[1][k])
            d = (xr[0][k], xr[1][k])
            history = slc.history[q]
            regressor = [u0] + history[:TAPS - 1] + [(0, 0)] * (TAPS - 1 - len(history))
            history.insert(0, u0)
            del history[TAPS - 1:]
            weights = [slc.weight_at(q, tap, start + tap) for tap in range(TAPS)]
            y, e = filter_pass(weights, regressor, d)
            replicas[k] = (start + self.t_rep, y)
            slc.passes[(block, q)] = (start, regressor, d, e)
            slc.passes.pop((block - 2, q), None)

    def _next_slot_band(self, cycle):
        offset = cycle - self.release - self.s0
        if offset < 0:
            return 0
        return (offset // self.slot_cycles + 1) % LOCAL_BANDS

    def _capture(self, block, q, start):
        if self._next_slot_band(self.cycle) != q:
            return
        for slc in self.slices:
            entry = slc.passes.get((block, q))
            if entry is None:
                continue
            if start < slc.restart_cycle:
                continue
            _, regressor, d, e = entry
            snap = Snapshot()
            snap.band = q
            snap.pass_start = start
            snap.u = regressor
            snap.d = d
            snap.e = e
            snap.fresh = start > slc.last_first_write[q]
            slc.capture = snap

    def _slot(self, index):
        cycle = self.cycle
        self._at(cycle + self.slot_cycles, PH_SLOT, self._slot, index + 1)
        band = index % LOCAL_BANDS
        seen = cycle - self.cfg_delay
        adapt = bool(self._reg("ctrl", seen) & CTRL_ADAPT)
        floor = self._reg("upd_floor", seen)
        lambda_shift = self._reg("lambda_shift", seen)
        p_init = self._p_init_signed(seen)
        for s, slc in enumerate(self.slices):
            working = slc.capture
            slc.capture = None
            outcome = "idle"
            if adapt and working is not None and working.fresh and working.band == band:
                if step_energy(working.u) < floor:
                    outcome = "floor"
                else:
                    outcome = self._start_update(s, slc, band, working, lambda_shift, p_init)
            if self.trace is not None:
                self.trace.slots.append((cycle, s, band, outcome))

    def _start_update(self, s, slc, band, working, lambda_shift, p_init):
        cycle = self.cycle
        weights = [slc.weight_at(band, tap, cycle) for tap in range(TAPS)]
        result = rls_update(slc.bands[band], working.u, working.e, weights, lambda_shift, p_init)
        update = Update()
        update.slice = s
        update.band = band
        update.start = cycle
        update.result = result
        update.aborted = False
        update.done = False
        update.first_write = None
        slc.update = update
        if self.trace is not None:
            self.trace.snapshots.append((cycle, s, band, working.pass_start))
        if result.reload:
            self._at(cycle + self.g_ready, PH_WRITE, self._reload, update)
            return "reload"
        self._at(cycle + self.w_off, PH_DECIDE, self._weight_window, update)
        self._at(cycle + self.upd_last_write, PH_WRITE, self._complete, update)
        return "update"

    def _weight_window(self, update):
        if update.aborted:
            return
        first = self.cycle
        if self.pass_starts.get(first) == update.band:
            first += 1
        update.first_write = first
        for tap in range(TAPS):
            self._at(first + tap, PH_WRITE, self._weight_write, update, tap)

    def _weight_write(self, update, tap):
        if update.aborted:
            return
        slc = self.slices[update.slice]
        w_i, w_q = update.result.weights[tap]
        slc.log_weight(update.band, tap, self.cycle + 1, w_i, w_q, True)
        if tap == 0:
            slc.last_first_write[update.band] = self.cycle
        if self.trace is not None:
            self.trace.weight_writes.append((self.cycle, update.slice, update.band, tap))

    def _reload(self, update):
        if update.aborted:
            return
        slc = self.slices[update.slice]
        slc.bands[update.band].p_init = True
        self.status |= STATUS_P_RELOAD
        self._finish(slc, update)

    def _complete(self, update):
        if update.aborted:
            return
        slc = self.slices[update.slice]
        apply_update(slc.bands[update.band], update.result)
        slc.upd_count = (slc.upd_count + 1) & 0xFFFFFFFF
        slc.upd_cycles_max = max(slc.upd_cycles_max, self.upd_last_write)
        previous = slc.last_start[update.band]
        if previous is not None:
            slc.refresh_max = max(slc.refresh_max, min(update.start - previous, 0xFFFF))
        slc.last_start[update.band] = update.start
        self._finish(slc, update)

    def _finish(self, slc, update):
        update.done = True
        slc.update = None
        if slc.pending_window is not None:
            request = slc.pending_window
            slc.pending_window = None
            self._at(self.cycle + self.win_hold, PH_WRITE, self._window_land, slc, *request)

    def _restart(self):
        cycle = self.cycle
        for slc in self.slices:
            if slc.update is not None:
                slc.update.aborted = True
                slc.update = None
            slc.capture = None
            slc.restart_cycle = cycle
            for band in range(LOCAL_BANDS):
                slc.bands[band].p_init = True
                for tap in range(TAPS):
                    slc.log_weight(band, tap, cycle, 0, 0, False)
            self._clear_counters(slc)
            if slc.pending_window is not None:
                request = slc.pending_window
                slc.pending_window = None
                self._at(cycle + self.win_hold, PH_WRITE, self._window_land, slc, *request)
        if self.trace is not None:
            self.trace.restarts.append(cycle)

    def _clear_counters(self, slc):
        slc.upd_count = 0
        slc.upd_cycles_max = 0
        slc.refresh_max = 0
        slc.last_start = [None] * LOCAL_BANDS

    def _clear(self):
        for slc in self.slices:
            self._clear_counters(slc)

    # weight window

    def _window_request(self, op, s, band, tap, write, w_i=0, w_q=0):
        slc = self.slices[s]
        if write:
            request = (band, tap, w_i, w_q, op)
            if slc.update is not None:
                slc.pending_window = request
            else:
                self._at(self.cycle, PH_WRITE, self._window_land, slc, *request)
            return
        w_i, w_q = slc.weight_at(band, tap, self.cycle)
        self.stage_q = w_q
        op.rdata = w_i & 0xFFFFFFFF
        op.end = self.cycle + self.ack_delay

    def _window_land(self, slc, band, tap, w_i, w_q, op):
        slc.log_weight(band, tap, self.cycle + 1, w_i, w_q, True)
        op.end = self.cycle + self.ack_delay
        if self.trace is not None:
            self.trace.window_writes.append((self.cycle, self.slices.index(slc), band, tap))

    def _counter_read(self, op, s, counter):
        slc = self.slices[s]
        op.rdata = (slc.upd_count, slc.upd_cycles_max & 0xFFFF, slc.refresh_max & 0xFFFF)[counter]
        op.end = self.cycle + self.ack_delay

    # APB

    def _decide_cycle(self, op):
        if self.locked:
            if op.start % 10:
                raise ValueError(f"locked APB operation at cycle {op.start} is not on an APB edge")
            return op.start + 20 + self.apb_effect_locked + self.apb_skew
        return op.start + self.apb_effect_free + self.apb_skew

    def _reset_overlaps(self, first, last):
        for begin, end in self.reset_spans:
            if begin <= last and (end is None or end > first):
                return True
        return False

    def _apb_decide(self, op):
        cycle = self.cycle
        op.decide = cycle
        op.end = cycle + self.ack_delay
        if self.in_reset or self._reset_overlaps(op.start, cycle):
            op.pslverr = 1
            op.rdata = 0
            op.end = None
            self.reset_errors.append(op)
            return
        target = decode(op.address)
        write = op.kind in (KIND_WRITE, KIND_WRITE_RESET)
        error = target is None
        if target is not None and write:
            if target[0] in ("id", "counter"):
                error = True
            elif target[0] == "window" and target[4] == 1 and self._reg("ctrl", cycle) & CTRL_ADAPT:
                error = True
        if error:
            op.pslverr = 1
            op.rdata = 0
            return
        op.pslverr = 0
        if op.kind == KIND_WRITE_RESET:
            return
        if write:
            op.rdata = 0
            self._apb_write(op, target, cycle)
        else:
            self._apb_read(op, target, cycle)

    def _apb_write(self, op, target, cycle):
        data = op.data
        if target[0] == "reg":
            name = target[1]
            if name == "ctrl":
                self._set_reg("ctrl", cycle, data & (CTRL_ENABLE | CTRL_ADAPT))
                if data & CTRL_RESTART:
                    self._at(cycle + self.pulse_delay, PH_REG, self._restart)
                if data & CTRL_CLEAR:
                    self._at(cycle + self.pulse_delay, PH_REG, self._clear)
            elif name == "basis_shift":
                self._set_reg(name, cycle, data & 0x1F)
            elif name == "align_delay":
                self._set_reg(name, cycle, data & 0xFF)
            elif name == "lambda_shift":
                self._set_reg(name, cycle, min(max(data & 0xF, 4), 12))
            elif name == "p_init":
                self._set_reg(name, cycle, data & 0xFF)
            else:
                self._set_reg(name, cycle, data)
        elif target[0] == "status":
            self.status &= ~(data & 0x1F)
        elif target[0] == "window":
            _, s, band, tap, part = target
            if part == 0:
                self.stage_i = signed(data, 23)
            else:
                self._at(cycle + self.win_delay, PH_READ, self._window_request, op, s, band, tap, True,
                         self.stage_i, signed(data, 23))

    def _apb_read(self, op, target, cycle):
        kind = target[0]
        if kind == "reg":
            op.rdata = self._reg(target[1], cycle)
        elif kind == "status":
            op.rdata = self.status | (STATUS_BUSY if self._busy() else 0)
        elif kind == "id":
            op.rdata = ID_VALUE
        elif kind == "counter":
            op.rdata = None
            self._at(cycle + self.win_delay, PH_READ, self._counter_read, op, target[1], target[2])
        else:
            _, s, band, tap, part = target
            if part == 1:
                op.rdata = self.stage_q & 0xFFFFFFFF
            else:
                op.rdata = None
                self._at(cycle + self.win_delay, PH_READ, self._window_request, op, s, band, tap, False)

    # main loop

    def start(self, stim, ops=()):
        if not stim or not stim[0][0]:
            raise ValueError("a run must start with the core reset asserted")
        self.stim = stim
        self.events = []
        self.sequence = 0
        self.cycle = 0
        self.phase = 0
        self.next_cycle = 0
        self.trace = Trace() if self.tracing else None
        self.pending_outputs = []
        self.reset_spans = []
        self.release = None
        self.core_in_reset = False
        self.reset_errors = []
        self.ops = []
        self.apb_events = []
        self._core_reset_state(0)
        self.add_ops(ops)

    def add_ops(self, ops):
        for op in sorted(ops, key=lambda op: op.start):
            decide = self._decide_cycle(op)
            if op.start < self.next_cycle or decide < self.next_cycle:
                raise ValueError(f"APB operation at {op.start} added after cycle {self.next_cycle}")
            heapq.heappush(self.apb_events, (decide, len(self.ops), op))
            self.ops.append(op)

    def advance(self, until):
        stim = self.stim
        apb_events = self.apb_events
        for cycle in range(self.next_cycle, min(until, len(stim))):
            self.cycle = cycle
            core_reset, _, tx_valid, tx_data, rx_valid, rx_data = stim[cycle]
            if core_reset:
                if not self.core_in_reset:
                    cut = cycle + self.reset_out_cut
                    self.pending_outputs = [o for o in self.pending_outputs if o[0] < cut]
                    self.reset_spans.append([cycle, None])
                    self.core_in_reset = True
                self._core_reset_state(cycle)
            elif self.core_in_reset:
                self.core_in_reset = False
                self.reset_spans[-1][1] = cycle
                self._release(cycle)
            while apb_events and apb_events[0][0] == cycle:
                op = heapq.heappop(apb_events)[2]
                write = op.kind in (KIND_WRITE, KIND_WRITE_RESET)
                self._at(cycle, PH_REG if write else PH_READ, self._apb_decide, op)
            if self.core_in_reset:
                self._run_events(cycle, PH_WRITE)
                continue
            self._run_events(cycle, PH_REG)
            self._stream(cycle, tx_valid, tx_data, rx_valid, rx_data)
            self._run_events(cycle, PH_WRITE)
        self.next_cycle = max(self.next_cycle, min(until, len(stim)))

    def finish(self):
        length = len(self.stim)
        self.advance(length)
        for op in self.reset_errors:
            releases = [end for begin, end in self.reset_spans if begin <= op.decide and end is not None]
            op.end = (releases[-1] if releases else length) + self.ack_delay
        self._check_apb_reset()
        result = Result()
        result.outputs = [o for o in self.pending_outputs if o[0] < length]
        result.ops = self.ops
        for op in self.ops:
            if op.pslverr is None or (op.kind in (KIND_READ, KIND_FIGURE) and op.pslverr == 0 and op.rdata is None):
                raise AssertionError(f"APB operation at {op.start} to {op.address:#05x} did not finish in the run")
            if op.end is None or op.end >= length:
                raise AssertionError(f"APB operation at {op.start} to {op.address:#05x} ends after the run")
        result.trace = self.trace
        return result

    def run(self, stim, ops):
        self.start(stim, ops)
        return self.finish()

    def outputs_before(self, cycle):
        return [o for o in self.pending_outputs if o[0] < cycle]

    def signature(self):
        state = [self.status, self.stage_i, self.stage_q, self.primed, self.tx_formed, self.tx_clean, self.tx_guard,
                 tuple(self.tx_above), tuple(self.tx_below), len(self.fifo), self.phase_acc]
        state.extend(self._reg(name, self.cycle) for name in sorted(REG_RESET))
        for slc in self.slices:
            state.extend((slc.upd_count, slc.upd_cycles_max, slc.refresh_max, tuple(slc.last_start)))
            for band in range(LOCAL_BANDS):
                b = slc.bands[band]
                state.append((b.p_init, b.exponent, b.pmag, tuple(b.m_i), tuple(b.m_q)))
                state.extend(slc.weight_at(band, tap, self.cycle) for tap in range(TAPS))
        return state

    def _check_apb_reset(self):
        reset_cycles = [i for i, line in enumerate(self.stim) if line[1] and i > 0 and not self.stim[i - 1][1]]
        spans = []
        for begin in reset_cycles:
            end = begin
            while end < len(self.stim) and self.stim[end][1]:
                end += 1
            spans.append((begin, end))
        for op in self.ops:
            first = op.start
            last = (op.end if op.end is not None else self._decide_cycle(op)) + 20
            for begin, end in spans:
                if begin <= last and end > first:
                    raise ValueError(f"APB reset at {begin} meets the operation starting at {op.start}")
