import copy
import math
import random
from collections import namedtuple

import numpy as np
import pytest

import gen_cases as gc
import pimc_model as pm


def long_selected(request):
    return "long" in (request.config.getoption("markexpr") or "")


def require_long(request):
    if not long_selected(request):
        pytest.skip("long run, selected with -m long")


def complex_of(pair):
    return complex(pair[0], pair[1])


# basis generator

def test_basis_against_float():
    rng = random.Random(1)
    worst = 0.0
    for _ in range(20000):
        xi = rng.randint(-32768, 32767)
        xq = rng.randint(-32768, 32767)
        shift = rng.randint(28, 31)
        phase = rng.getrandbits(32)
        b = pm.basis_sample(xi, xq, shift, phase)
        m = xi * xi + xq * xq
        s = complex(pm.sat((xi * m) >> shift, 24), pm.sat((xq * m) >> shift, 24))
        angle = 2 * math.pi * (((phase >> 22) & 0x3FF) + 0.5) / 1024
        exact = s * complex(math.cos(angle), math.sin(angle))
        if max(abs(exact.real), abs(exact.imag)) > 32766:
            continue
        # table entries are within 0.5/16384 and the output rounding adds 0.5 per part
        bound = 0.5 + (abs(s.real) + abs(s.imag)) * 0.5 / 16384
        worst = max(worst, abs(b[0] - exact.real) / bound, abs(b[1] - exact.imag) / bound)
    assert worst <= 1.0, worst


def test_basis_peaks_saturate_after_rotation():
    for quadrant in range(4):
        for step in range(0, 256, 17):
            phase = ((quadrant << 8) | step) << 22
            for x in ((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)):
                b = pm.basis_sample(x[0], x[1], 31, phase)
                m = x[0] ** 2 + x[1] ** 2
                s = complex(pm.sat((x[0] * m) >> 31, 24), pm.sat((x[1] * m) >> 31, 24))
                angle = 2 * math.pi * ((phase >> 22) + 0.5) / 1024
                exact = s * complex(math.cos(angle), math.sin(angle))
                bound = 0.5 + (abs(s.real) + abs(s.imag)) * 0.5 / 16384
                for got, want in ((b[0], exact.real), (b[1], exact.imag)):
                    clipped = min(max(want, -32768), 32767)
                    assert abs(got - clipped) <= bound, (x, phase, b, exact)


def test_nco_phase_accumulates_without_jump():
    case = gc.Case("nco", True, 1)
    case.core_reset(0, 5)
    case.sequence(10, [(pm.KIND_WRITE, gc.reg("basis_shift"), 31), (pm.KIND_WRITE, gc.reg("nco_freq"), 0x01000000)])
    case.stream(300, [(32767, 0)] * 60, [(0, 0)] * 60)
    case.op(pm.KIND_WRITE, 400, gc.reg("nco_freq"), 0x02000000)
    case.grow(700)
    model = case.model(trace=True)
    model.run(case.stim(), case.ops)
    epoch = model.trace.epochs[0]
    effect = 400 + 20 + pm.APB_EFFECT_LOCKED
    phase = 0
    steps = set()
    for n in range(60):
        stage = epoch.strobe_cycles[n] + pm.NCO_STAGE
        taken = epoch.tx_taken[n]
        expected = pm.basis_sample(taken[0][0], taken[0][1], 31, phase) if taken else (0, 0)
        assert epoch.basis[n] == expected
        step = 0x02000000 if stage >= effect else 0x01000000
        steps.add(step)
        phase = (phase + step) & 0xFFFFFFFF
    assert len(steps) == 2


# filter bank

def white(count, rms, seed):
    rng = np.random.default_rng(seed)
    values = rng.normal(0, rms, count) + 1j * rng.normal(0, rms, count)
    return gc.quantize(values)


def test_analysis_against_float():
    samples = white(16 * 40, 6000, 2)
    worst = 0.0
    for block in range(4, 40):
        x_i, x_q = pm.analysis_block(lambda n: samples[n] if n >= 0 else (0, 0), block)
        base = 16 * block + 15
        v = []
        for p in range(16):
            acc = sum(pm.PROTO[p + 16 * l] * complex_of(samples[base - p - 16 * l]) for l in range(4))
            v.append(acc / 2 ** 11)
        exact = np.fft.ifft(np.array(v)) * 16
        got = np.array([complex(a, b) for a, b in zip(x_i, x_q)])
        worst = max(worst, float(np.max(np.abs(got - exact))))
    # 16 roundings of v' (0.71 each) and four twiddle roundings (0.71 each) bound the error
    assert worst <= 20 * 0.5 * math.sqrt(2), worst


def test_synthesis_transform_against_float():
    rng = np.random.default_rng(3)
    worst = 0.0
    for _ in range(200):
        y = rng.normal(0, 2 ** 18, 16) + 1j * rng.normal(0, 2 ** 18, 16)
        y_i = [int(v) for v in np.round(y.real)]
        y_q = [int(v) for v in np.round(y.imag)]
        z_i, z_q = pm.synthesis_transform(y_i, y_q)
        exact = np.fft.ifft(np.array(y_i) + 1j * np.array(y_q)) * 16 / 128
        exact = np.clip(exact.real, -32768, 32767) + 1j * np.clip(exact.imag, -32768, 32767)
        got = np.array([complex(a, b) for a, b in zip(z_i, z_q)])
        worst = max(worst, float(np.max(np.abs(got - exact))))
    assert worst <= 1.0, worst


def bank_round_trip(samples):
    blocks = {}
    output = {}
    for block in range(len(samples) // 16):
        x_i, x_q = pm.analysis_block(lambda n: samples[n] if n >= 0 else (0, 0), block)
        blocks[block] = pm.synthesis_transform(x_i, x_q)
        for i, value in enumerate(pm.synthesis_outputs([blocks.get(block - l) for l in range(4)])):
            output[16 * block + i] = value
    return np.array([complex_of(output[t]) for t in range(len(samples))])


def test_filter_bank_reconstruction():
    samples = white(16 * 600, 3000, 4)
    source = np.array([complex_of(s) for s in samples])
    rebuilt = bank_round_trip(samples)
    figures = {}
    for delay in range(32, 64):
        error = rebuilt[200:] - source[200 - delay:len(source) - delay]
        figures[delay] = 10 * np.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(source) ** 2))
    delay = min(figures, key=figures.get)
    print(f"\nfilter bank: group delay {delay} samples, reconstruction {figures[delay]:.2f} dB")
    assert delay == 48
    assert -10.5 < figures[delay] < -8.0


def test_replica_rounding_figure():
    samples = white(16 * 300, 3000, 5)
    exact_blocks = {}
    rounded = bank_round_trip(samples)
    for block in range(len(samples) // 16):
        x_i, x_q = pm.analysis_block(lambda n: samples[n] if n >= 0 else (0, 0), block)
        exact_blocks[block] = np.fft.ifft(np.array(x_i) + 1j * np.array(x_q)) * 16 / 128
    ideal = np.zeros(len(samples), complex)
    for block in range(len(samples) // 16):
        for i in range(16):
            acc = 0
            for l in range(4):
                z = exact_blocks.get(block - l)
                if z is not None:
                    acc += pm.PROTO[i + 16 * l] * z[(i + 1) % 16]
            ideal[16 * block + i] = acc / 2 ** 14
    added = rounded[100:] - ideal[100:]
    rms = float(np.sqrt(np.mean(np.abs(added) ** 2)))
    print(f"\nreplica rounding (z' to 16 bits and output rounding): {rms:.3f} LSB rms added")
    assert rms < 1.0


# filter pass

def test_filter_pass_against_float():
    rng = random.Random(6)
    for _ in range(2000):
        w = [(rng.randint(-2 ** 22, 2 ** 22 - 1), rng.randint(-2 ** 22, 2 ** 22 - 1)) for _ in range(8)]
        u = [(rng.randint(-2 ** 20, 2 ** 20), rng.randint(-2 ** 20, 2 ** 20)) for _ in range(8)]
        d = (rng.randint(-2 ** 22, 2 ** 22 - 1), rng.randint(-2 ** 22, 2 ** 22 - 1))
        y, e = pm.filter_pass(w, u, d)
        exact = sum(complex_of(a).conjugate() * complex_of(b) for a, b in zip(w, u)) / 2 ** 20
        clipped = complex(min(max(exact.real, -2 ** 22), 2 ** 22 - 1), min(max(exact.imag, -2 ** 22), 2 ** 22 - 1))
        assert abs(y[0] - clipped.real) <= 0.5 and abs(y[1] - clipped.imag) <= 0.5
        assert e == (pm.sat(d[0] - y[0], 23), pm.sat(d[1] - y[1], 23))


# update arithmetic

# a Hermitian positive definite P stored the way the write-back leaves it
def random_band(rng, exponent):
    a = rng.normal(size=(8, 8)) + 1j * rng.normal(size=(8, 8))
    p = a @ a.conj().T + 4 * np.eye(8)
    p *= 2 ** 15 / np.max(np.abs(p))
    state = pm.BandState()
    state.p_init = False
    for row in range(8):
        for col in range(8):
            value = p[row, col] if row <= col else np.conj(p[col, row])
            state.m_i[8 * row + col] = int(round(value.real))
            state.m_q[8 * row + col] = int(round(value.imag)) if row != col else 0
    state.exponent = exponent
    _, state.pmag = pm.step_state(state.m_i, state.m_q, exponent)
    return state


def matrix(m_i, m_q, exponent=0):
    return (np.array(m_i, float) + 1j * np.array(m_q, float)).reshape(8, 8) * 2.0 ** exponent


def test_update_steps_against_float():
    rng = np.random.default_rng(7)
    lambda_shift = 7
    lam = 1 - 2.0 ** -lambda_shift
    p_init = -40
    worst = {"pi": 0, "g": 0, "gamma": 0, "gain": 0, "w": 0, "p": 0}
    for trial in range(300):
        scale = 2.0 ** rng.uniform(6, 21)
        u = [(int(a), int(b)) for a, b in np.round(rng.normal(0, scale, (8, 2)))]
        u = [(pm.sat(a, 23), pm.sat(b, 23)) for a, b in u]
        e = (int(rng.integers(-2 ** 20, 2 ** 20)), int(rng.integers(-2 ** 20, 2 ** 20)))
        weights = [(int(a), int(b)) for a, b in rng.integers(-2 ** 21, 2 ** 21, (8, 2))]
        state = random_band(rng, int(rng.integers(-75, -45)))
        uc = np.array([complex_of(x) for x in u])
        p = matrix(state.m_i, state.m_q, state.exponent)

        # steps 2 and 3: normalization keeps P and u exact
        su, un = pm.step_scale(u)
        assert all(a == b * 2 ** su for x, y in zip(un, u) for a, b in zip(x, y))
        mr_i, mr_q, er = pm.step_read_p(state, p_init)
        assert np.allclose(matrix(mr_i, mr_q, er), p, rtol=0, atol=2.0 ** state.exponent)

        # step 4: pi = P.u in units of 2^(Er - su + 19)
        pi = pm.step_pi(mr_i, mr_q, un)
        exact_pi = matrix(mr_i, mr_q) @ np.array([complex_of(x) for x in un]) / 2 ** 19
        worst["pi"] = max(worst["pi"], float(np.max(np.abs(np.array([complex_of(x) for x in pi]) - exact_pi))))

        # step 5: g = u^H P u
        g = pm.step_g(un, pi)
        upu = float(np.real(uc.conj() @ p @ uc))
        worst["g"] = max(worst["g"], abs(g * 2.0 ** (19 + er - 2 * su) / upu - 1))

        # steps 6 and 7: gamma and its reciprocal
        gamma_m, gamma_x = pm.step_gamma(g, er, su, lambda_shift)
        gamma = lam + upu
        worst["gamma"] = max(worst["gamma"], abs(gamma_m * 2.0 ** gamma_x / gamma - 1))
        r1 = pm.step_reciprocal(gamma_m)

        # step 8: k = P u / gamma
        gain = pm.step_gain(pi, r1)
        exact_k = p @ uc / gamma
        got_k = np.array([complex_of(x) for x in gain]) * 2.0 ** (er - su - gamma_x + 4)
        worst["gain"] = max(worst["gain"], float(np.max(np.abs(got_k - exact_k)) / np.max(np.abs(exact_k))))

        # step 9: w' = w + k e*
        new_w = pm.step_weights(weights, gain, e, er, su, gamma_x)
        step = exact_k * np.conj(complex_of(e)) * 2 ** 20
        exact_w = np.array([complex_of(x) for x in weights]) + step
        error = np.abs(np.array([complex_of(x) for x in new_w]) - exact_w)
        inside = max(np.max(np.abs(exact_w.real)), np.max(np.abs(exact_w.imag))) < 2 ** 22 - 4
        if inside and np.max(np.abs(step)) < 2 ** 24 - 16:
            worst["w"] = max(worst["w"], float(np.max(error - 1) / np.max(np.abs(step))))

        # step 10: P' = (P - k u^H P) / lambda, in units of 2^Er
        q_i, q_q = pm.step_p(mr_i, mr_q, gain, pi, er, su, gamma_x, lambda_shift)
        exact_p = (p - np.outer(exact_k, uc.conj() @ p)) / lam / 2.0 ** er
        if np.max(np.abs(exact_p)) < 2 ** 17 - 64:
            worst["p"] = max(worst["p"], float(np.max(np.abs(matrix(q_i, q_q) - exact_p - 8 * np.eye(8)))))
    print("\nupdate steps against float:", {k: f"{v:.3g}" for k, v in worst.items()})
    # pi and P' in LSB of their own words, w within 1 LSB plus a relative error of the increment,
    # the others relative
    assert worst["pi"] <= 1.0
    assert worst["g"] <= 2 ** -16
    assert worst["gamma"] <= 2 ** -14
    assert worst["gain"] <= 2 ** -10
    assert worst["w"] <= 2 ** -9
    assert worst["p"] <= 4


def test_reciprocal_exhaustive():
    worst = 0.0
    for gamma_m in range(1 << 15, 1 << 16):
        r1 = pm.step_reciprocal(gamma_m)
        worst = max(worst, abs(r1 * gamma_m / 2.0 ** 31 - 1))
    print(f"\nreciprocal: largest relative error {worst:.3g} ({math.log2(worst):.1f} bits)")
    assert worst < 2 ** -11


def test_gamma_of_negligible_g_is_lambda():
    for lambda_shift in range(4, 13):
        lm = (1 << 16) - (1 << (16 - lambda_shift))
        gamma_m, gamma_x = pm.step_gamma(1, -200, 0, lambda_shift)
        assert (gamma_m, gamma_x) == (lm, -16)


# band numerics over a long run

def hermitian_checks(state):
    assert not state.p_init
    for row in range(8):
        assert state.m_q[9 * row] == 0
        assert 0 < state.m_i[9 * row] < (1 << 17) - 1
        for col in range(8):
            assert state.m_i[8 * row + col] == state.m_i[8 * col + row]
            assert state.m_q[8 * row + col] == -state.m_q[8 * col + row]
    assert -512 <= state.exponent <= 511


def quadratic_form_exact(state, u):
    real = imag = 0
    for row in range(8):
        a_i, a_q = u[row]
        for col in range(8):
            m_i = state.m_i[8 * row + col]
            m_q = state.m_q[8 * row + col]
            b_i, b_q = u[col]
            t_i = m_i * b_i - m_q * b_q
            t_q = m_i * b_q + m_q * b_i
            real += a_i * t_i + a_q * t_q
            imag += a_i * t_q - a_q * t_i
    return real, imag


def test_long_run_hermitian():
    rng = np.random.default_rng(8)
    checker = np.random.default_rng(9)
    updates = 100000
    state = pm.BandState()
    weights = [(0, 0)] * 8
    history = [(0, 0)] * 8
    truth = rng.normal(size=8) + 1j * rng.normal(size=8)
    segments = [(2 ** 20, 0.9), (2 ** 14, 0.5), (2 ** 21.5, 0.0), (2 ** 8, 0.9), (0, 0.0), (2 ** 18, 0.99), (2 ** 12, 0.7)]
    figures = {"reloads": 0, "pi_bits": 0, "gain_bits": 0, "exponent_min": 0, "exponent_max": -999}
    state_value = 0j
    count = 0
    checks = 0
    next_check = 1000
    while count < updates:
        scale, correlation = segments[(count // 2500) % len(segments)]
        if count % 20000 == 0:
            truth = rng.normal(size=8) + 1j * rng.normal(size=8)
        innovation = complex(rng.normal(), rng.normal())
        state_value = correlation * state_value + math.sqrt(1 - correlation ** 2) * innovation
        sample = state_value * scale
        history = [(pm.sat(int(round(sample.real)), 23), pm.sat(int(round(sample.imag)), 23))] + history[:7]
        uc = np.array([complex_of(x) for x in history])
        target = np.vdot(truth, uc) * 0.3 + complex(rng.normal(), rng.normal()) * 2 ** 6
        d = (pm.sat(int(round(target.real)), 23), pm.sat(int(round(target.imag)), 23))
        _, e = pm.filter_pass(weights, history, d)
        result = pm.rls_update(state, history, e, weights, 7, -40, trace=True)
        count += 1
        if result.reload:
            figures["reloads"] += 1
            state.p_init = True
            continue
        trace = result.trace
        figures["pi_bits"] = max(figures["pi_bits"], max(max(abs(a), abs(b)) for a, b in trace["pi"]).bit_length())
        figures["gain_bits"] = max(figures["gain_bits"], max(max(abs(a), abs(b)) for a, b in trace["gain"]).bit_length())
        pm.apply_update(state, result)
        weights = result.weights
        figures["exponent_min"] = min(figures["exponent_min"], state.exponent)
        figures["exponent_max"] = max(figures["exponent_max"], state.exponent)
        if count >= next_check:
            next_check += 1000
            hermitian_checks(state)
            for _ in range(4):
                probe = [(int(a), int(b)) for a, b in checker.integers(-2 ** 22, 2 ** 22, (8, 2))]
                real, imag = quadratic_form_exact(state, probe)
                assert imag == 0 and real > 0
            checks += 1
    print(f"\nRLS long run: {count} updates, {checks} checks, {figures}")
    assert checks >= 90
    assert figures["pi_bits"] <= 24


def test_reload_on_negative_g():
    state = pm.BandState()
    state.p_init = False
    state.m_i = [(-(1 << 15) if r == c else 0) for r in range(8) for c in range(8)]
    state.exponent = -40
    state.pmag = 1 << 15
    u = [(1000, -200)] * 8
    assert pm.rls_update(state, u, (5, 5), [(0, 0)] * 8, 7, -40).reload
    assert pm.rls_update(pm.BandState(), [(0, 0)] * 8, (5, 5), [(0, 0)] * 8, 7, -40).reload


# cycle model

def workload_case(name, count, seed=21, setup_extra=(), first=400):
    case = gc.Case(name, True, seed)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    gc.workload_setup(case, extra=list(setup_extra) + [(pm.KIND_WRITE, gc.reg("ctrl"), gc.ENABLE | gc.ADAPT)])
    cycles = case.stream(first, gc.quantize(gc.ofdm(case.rng, count, 5000)), [(0, 0)] * count)
    gc.receive_from_basis(case, gc.pim_channel(case.rng), 4.0)
    case.grow(cycles[-1] + 400)
    return case, cycles


def cancellation(epoch, first, last):
    rx = np.array([complex_of(x) for x in epoch.rx])
    clean = np.array([complex_of(epoch.clean[n]) for n in range(first, last)])
    reference = rx[first - 128:last - 128]
    return 10 * np.log10(np.mean(np.abs(reference) ** 2) / np.mean(np.abs(clean) ** 2))


def test_convergence_on_workload():
    case, cycles = workload_case("convergence", 6000)
    model = case.model(trace=True)
    model.run(case.stim(), case.ops)
    epoch = model.trace.epochs[0]
    early = cancellation(epoch, 300, 800)
    late = cancellation(epoch, 4500, 5900)
    updates = sum(1 for _, _, _, outcome in model.trace.slots if outcome == "update")
    print(f"\nworkload cancellation: {early:.2f} dB early, {late:.2f} dB after convergence ({updates} updates)")
    assert late > 7.0
    assert late > early


BufferStep = namedtuple("BufferStep", "fill removed primed formed status")


def sample(k):
    return (k + 1, -(k + 1))


def extra(j):
    return (1000 + j, 1000 + j)


def buffer_steps(strobes, arrivals, resets=()):
    case = gc.Case("buffer", True, 4)
    case.core_reset(0, 5)
    for first, length in resets:
        case.core_reset(first, length)
    for cycle in strobes:
        case.rx(cycle, (0, 0))
    for cycle, value in arrivals:
        case.tx(cycle, value)
    case.grow(max(strobes) + 20)
    model = case.model(trace=True)
    model.start(case.stim())
    steps = []
    for cycle in strobes:
        model.advance(cycle)
        before = [entry[0] for entry in model.fifo]
        model.advance(cycle + 1)
        after = [entry[0] for entry in model.fifo]
        removed = [value for value in before if value not in after]
        steps.append(BufferStep(len(before), removed, model.primed, model.tx_formed, model.status))
    return model, steps


# strobes four cycles apart from cycle 100, x[k] two cycles ahead of strobe k
def paced(count, first=100):
    strobes = [first + 4 * n for n in range(count)]
    arrivals = {k: (cycle - 2, sample(k)) for k, cycle in enumerate(strobes)}
    return strobes, arrivals


def realigned(steps):
    return [n for n, step in enumerate(steps) if len(step.removed) == 2]


def rule_start_and_primed():
    strobes, arrivals = paced(30)
    _, steps = buffer_steps(strobes, arrivals.values())

    # fill 1 with formed clear takes nothing, and no underrun with primed clear
    assert steps[0].fill == 1 and steps[0].removed == [] and not steps[0].formed
    assert steps[0].status == 0

    # fill 2 takes the oldest and sets formed
    assert steps[1].fill == 2 and steps[1].removed == [sample(0)] and steps[1].formed
    for n in range(2, 30):
        assert steps[n].fill == 2 and steps[n].removed == [sample(n - 1)]

    # primed by the eighth take in a row
    assert [step.primed for step in steps[:10]] == [False] * 8 + [True] * 2
    assert steps[-1].status == 0


def rule_new_departure():
    strobes, arrivals = paced(60)
    arrivals[("extra", 1)] = (strobes[20] + 1, extra(1))
    arrivals[("extra", 2)] = (strobes[25] - 1, extra(2))
    arrivals[("extra", 3)] = (strobes[39] - 1, extra(3))
    _, steps = buffer_steps(strobes, arrivals.values())
    fills = [step.fill for step in steps]

    # fill 3 at strobes 21 to 23: the first two take the oldest entry, the third realigns (second row)
    assert fills[21:24] == [3, 3, 3]
    assert steps[21].removed == [sample(20)] and steps[22].removed == [extra(1)]
    assert steps[23].removed == [sample(21), sample(22)]
    assert fills[24] == 2

    # a second departure from strobe 25 is inside the guard of the realignment at 23, so
    # the second row does not apply at 27 and the first realigns at 31
    assert fills[25:32] == [3] * 7
    assert realigned(steps)[:2] == [23, 31]
    assert fills[32] == 2

    # a departure from 39 realigns at 42, the tenth strobe after 31, and not at 41
    assert fills[39:43] == [3] * 4
    assert realigned(steps) == [23, 31, 42]
    assert fills[43] == 2
    assert steps[-1].status == 0 and steps[-1].primed


def rule_departure_seen_before():
    strobes, arrivals = paced(50)
    arrivals[("extra", 1)] = (strobes[20] + 1, extra(1))
    del arrivals[22]
    arrivals[("extra", 2)] = (strobes[26] + 1, extra(2))
    _, steps = buffer_steps(strobes, arrivals.values())
    fills = [step.fill for step in steps]

    # fill 3 at 21, then from 27: strobe 21 holds the second row off while it is the
    # eighth, ninth or tenth strobe before
    assert fills[20:23] == [2, 3, 2]
    assert fills[27:33] == [3] * 6
    assert realigned(steps) == [32]
    assert fills[33] == 2


def rule_count_after_realignment():
    strobes, arrivals = paced(60)
    del arrivals[30]
    arrivals[("extra", 1)] = (strobes[31] + 1, extra(1))
    _, steps = buffer_steps(strobes, arrivals.values())

    # after the underrun at 31, six takes, a realignment and eight takes set primed
    assert steps[31].status == pm.STATUS_TX_UNDERRUN
    assert realigned(steps) == [38]
    assert [step.primed for step in steps[31:48]] == [False] * 15 + [True] * 2


def rule_sustained_departure():
    strobes, arrivals = paced(60)
    arrivals[("extra", 1)] = (strobes[20] + 1, extra(1))
    arrivals[("extra", 2)] = (strobes[25] - 1, extra(2))
    _, steps = buffer_steps(strobes, arrivals.values())

    # a departure from 25, four strobes after the realignment at 23: the first row at 31
    assert realigned(steps) == [23, 31]
    assert all(len(steps[n].removed) == 1 for n in range(24, 31))


def missing_pair(first, second):
    strobes, arrivals = paced(60)
    del arrivals[first]
    if second is not None:
        del arrivals[second]
    return buffer_steps(strobes, arrivals.values())


def rule_fill_one():
    _, steps = missing_pair(30, None)

    # with formed set, fill 1 takes the oldest entry, and the next strobe at fill 1 underruns
    assert steps[30].fill == 1 and steps[30].removed == [sample(29)]
    assert steps[29].status == 0 and steps[29].primed
    assert steps[31].fill == 1 and steps[31].removed == []
    assert steps[31].status == pm.STATUS_TX_UNDERRUN and not steps[31].primed
    assert steps[32].fill == 2 and steps[32].removed == [sample(31)]

    # primed again by the eighth take after the underrun
    assert [step.primed for step in steps[32:41]] == [False] * 7 + [True] * 2


def rule_fill_one_window():
    # a strobe that found fewer than two seven strobes before refuses fill 1, eight before does not
    _, steps = missing_pair(30, 37)
    assert steps[37].fill == 1 and steps[37].removed == []
    _, steps = missing_pair(30, 38)
    assert steps[38].fill == 1 and steps[38].removed == [sample(37)]


def rule_guard_after_underrun():
    strobes, arrivals = paced(60)
    del arrivals[30]
    arrivals[("extra", 1)] = (strobes[38] + 1, extra(1))
    _, steps = buffer_steps(strobes, arrivals.values())

    # underrun at 31, then fill 3 from 39: the second row realigns at 42, the tenth strobe after 31
    assert steps[31].status == pm.STATUS_TX_UNDERRUN
    assert [step.fill for step in steps[38:44]] == [2, 3, 3, 3, 3, 2]
    assert realigned(steps) == [42]


def rule_overrun():
    strobes, arrivals = paced(60)
    strobes = strobes[:21] + [cycle + 4 for cycle in strobes[21:]]
    arrivals = {k: (cycle - 2, sample(k)) for k, cycle in enumerate(strobes) if k not in (22, 23)}
    for j, offset in enumerate((1, 3, 5), 1):
        arrivals[("extra", j)] = (strobes[20] + offset, extra(j))
    _, steps = buffer_steps(strobes, arrivals.values())

    # the fourth push after strobe 20 finds the buffer full and discards x[20]
    assert steps[20].primed and steps[20].status == 0
    assert steps[21].fill == 4 and steps[21].removed == [extra(1)]
    assert steps[21].status == pm.STATUS_TX_OVERRUN
    assert all(sample(20) not in step.removed for step in steps)

    # the fill returns to 2 without realignment, and primed comes back with the eighth take
    assert [step.fill for step in steps[21:25]] == [4, 3, 2, 2]
    assert realigned(steps) == []
    assert [step.primed for step in steps[21:30]] == [False] * 7 + [True] * 2


def rule_empty():
    strobes, arrivals = paced(60)
    for k in range(30, 42):
        del arrivals[k]
    _, steps = buffer_steps(strobes, arrivals.values())

    # the drain takes at fill 1, then the strobe that finds the buffer empty clears formed
    assert steps[30].fill == 1 and steps[30].removed == [sample(29)] and steps[30].formed
    assert steps[31].fill == 0 and not steps[31].formed
    assert steps[31].status == pm.STATUS_TX_UNDERRUN

    # after the gap, fill 1 is refused with formed clear, and fill 2 sets it again
    assert steps[42].fill == 1 and steps[42].removed == [] and not steps[42].formed
    assert steps[43].fill == 2 and steps[43].removed == [sample(42)] and steps[43].formed


def rule_reset():
    # before the reset: primed, the last strobe at fill 1, STATUS.TX_UNDERRUN set
    release = 262
    strobes, arrivals = paced(36)
    del arrivals[20]
    del arrivals[35]
    first = release + 20
    after = [first + 4 * n for n in range(12)]
    values = {n: (2000 + n, 0) for n in range(14)}
    later = [(after[0] - 6, values[0]), (after[0] - 2, values[1]), (after[1] + 1, values[2])]
    later += [(cycle - 2, values[n + 3]) for n, cycle in enumerate(after[2:])]
    _, steps = buffer_steps(strobes[:36] + after, list(arrivals.values()) + later, resets=[(release - 10, 10)])
    assert steps[35].fill == 1 and steps[35].primed and steps[35].status == pm.STATUS_TX_UNDERRUN
    fresh = steps[36:]

    # fill 1 right after a take at fill 2 is taken: the strobes before the first count as two
    assert fresh[0].fill == 2 and fresh[0].status == 0
    assert fresh[1].fill == 1 and fresh[1].removed == [values[1]]

    # the count of takes starts again
    assert [step.primed for step in fresh[:9]] == [False] * 7 + [True] * 2
    assert fresh[-1].status == 0


def rule_reset_formed():
    release = 262
    strobes, arrivals = paced(36)
    first = release + 20
    after = [first + 4 * n for n in range(4)]
    later = [(cycle - 2, (2000 + n, 0)) for n, cycle in enumerate(after)]
    _, steps = buffer_steps(strobes + after, list(arrivals.values()) + later, resets=[(release - 10, 10)])
    assert steps[35].formed and steps[35].primed
    assert steps[36].fill == 1 and steps[36].removed == [] and not steps[36].formed
    assert steps[36].status == 0


def rule_reset_departure():
    # a realignment and two strobes above two just before the reset
    release = 262
    strobes, arrivals = paced(36)
    arrivals[("extra", 1)] = (strobes[29] + 1, extra(1))
    arrivals[("extra", 2)] = (strobes[33] + 1, extra(2))
    first = release + 20
    after = [first + 4 * n for n in range(12)]
    later = [(after[0] - 10, (3000, 0)), (after[0] - 6, (3001, 0))]
    later += [(cycle - 2, (2000 + n, 0)) for n, cycle in enumerate(after)]
    _, steps = buffer_steps(strobes + after, list(arrivals.values()) + later, resets=[(release - 10, 10)])
    assert realigned(steps) == [32, 38]
    assert [step.fill for step in steps[34:36]] == [3, 3]

    # fill 3 from the first strobe: the second row realigns at the third
    assert [step.fill for step in steps[36:39]] == [3, 3, 3]


RULES = [
    rule_start_and_primed, rule_new_departure, rule_departure_seen_before, rule_count_after_realignment,
    rule_sustained_departure, rule_fill_one, rule_fill_one_window, rule_guard_after_underrun, rule_overrun,
    rule_empty, rule_reset, rule_reset_formed, rule_reset_departure,
]


@pytest.mark.parametrize("rule", RULES, ids=[rule.__name__[5:] for rule in RULES])
def test_transmit_buffer_rules(rule):
    rule()


def test_tx_pairing_after_gap():
    case = gc.Case("pairing", True, 2)
    case.core_reset(0, 5)
    count = 900
    tx = [(k + 1, -(k + 1)) for k in range(count)]
    for k in range(300, 500):
        tx[k] = None
    cycles = case.stream(100, tx, [(0, 0)] * count)
    case.grow(cycles[-1] + 50)
    model = case.model(trace=True)
    model.run(case.stim(), case.ops)
    epoch = model.trace.epochs[0]
    lead = [cycle - entry[1] if entry else None for cycle, entry in zip(epoch.strobe_cycles, epoch.tx_taken)]
    assert set(lead[5:300]) == {4}
    assert set(lead[520:count - 1]) == {4}
    assert model.status & pm.STATUS_TX_UNDERRUN


@pytest.mark.parametrize("disturbance", ["missing_tx", "extra_tx", "extra_rx"])
def test_tx_pairing_after_disturbance(disturbance):
    case = gc.Case("disturbance", True, 3)
    case.core_reset(0, 5)
    before, after = 40, 63
    count = before + after
    tx = [(n + 1, -(n + 1)) for n in range(count)]
    if disturbance == "missing_tx":
        tx[before] = None
    cycles = case.stream(100, tx, [(0, 0)] * count)
    if disturbance == "extra_tx":
        case.tx(cycles[before] + 1, (30000, 30000))
    elif disturbance == "extra_rx":
        case.rx(cycles[before] + 1, (0, 0))
    case.grow(cycles[-1] + 50)
    model = case.model(trace=True)
    model.run(case.stim(), case.ops)
    epoch = model.trace.epochs[0]
    assert epoch.strobe_cycles == cycles

    # every strobe before the disturbance and from the third after it takes x[n-1]
    taken = [entry[0] if entry else None for entry in epoch.tx_taken]
    for n in list(range(1, before)) + list(range(before + 3, count)):
        assert taken[n] == tx[n - 1], f"strobe {n} took {taken[n]}, expected {tx[n - 1]}"
    expected_status = {
        "missing_tx": pm.STATUS_TX_UNDERRUN,
        "extra_tx": 0,
        "extra_rx": pm.STATUS_RX_OVERRUN | pm.STATUS_TX_UNDERRUN,
    }[disturbance]
    assert model.status == expected_status


CADENCES = {"31_per_8": (31, 8), "4_per_strobe": (4, 1), "3_per_strobe": (3, 1)}
PAIRED_FROM = 8


def paired_offset(lead):
    if lead <= 0:
        return 2
    return 1 if lead <= 4 else 0


def lead_run(strobes, arrivals, extra_rx=None):
    case = gc.Case("lead", True, 31)
    case.core_reset(0, 5)
    for cycle in strobes:
        case.rx(cycle, (0, 0))
    if extra_rx is not None:
        case.rx(extra_rx, (0, 0))
    for cycle, sample in arrivals:
        case.tx(cycle, sample)
    case.grow(len(case.lines) + 50)
    model = case.model(trace=True)
    model.start(case.stim())
    fills = []
    for cycle in strobes:
        model.advance(cycle)
        fills.append(len(model.fifo))
    model.advance(len(case.lines))
    epoch = model.trace.epochs[0]
    assert epoch.strobe_cycles == strobes
    taken = [entry[0] if entry else None for entry in epoch.tx_taken]
    return model, taken, fills


@pytest.mark.parametrize("cadence, lead", [(cadence, lead) for cadence in ("31_per_8", "4_per_strobe")
                                           for lead in range(-3, 9)] + [("3_per_strobe", lead) for lead in (1, 2, 3)])
def test_tx_pairing_at_fixed_lead(cadence, lead):
    cycles, strobes = CADENCES[cadence]
    count = 160
    tx = [(k + 1, -(k + 1)) for k in range(count + 2)]
    offset = paired_offset(lead)
    for phase in range(strobes):
        # two transmit samples beyond the last strobe, so that the end of the stream is steady too
        strobe_cycles = gc.strobe_cadence(100, count + 2, cycles, strobes, phase)
        arrivals = [(c - lead, x) for c, x in zip(strobe_cycles, tx)]
        model, taken, fills = lead_run(strobe_cycles[:count], arrivals)

        # start-up is given the eight strobes of a recovery
        for n in range(PAIRED_FROM, count):
            assert taken[n] == tx[n - offset], f"phase {phase}: strobe {n} took {taken[n]}, expected {tx[n - offset]}"

        run = 0
        for n in range(PAIRED_FROM, count):
            run = run + 1 if fills[n] != 2 else 0
            assert abs(fills[n] - 2) <= 1 and run <= 2, f"phase {phase}: fills {fills[n - run:n + 1]} to strobe {n}"
        assert model.status == 0


@pytest.mark.parametrize("disturbance", ["missing_tx", "extra_tx", "late_tx", "extra_rx"])
@pytest.mark.parametrize("cadence, settle", [("31_per_8", 8), ("4_per_strobe", 3)])
def test_tx_pairing_after_disturbance_at_cadence(cadence, settle, disturbance):
    cycles, strobes = CADENCES[cadence]
    count = 100
    tx = [(k + 1, -(k + 1)) for k in range(count + 2)]
    for lead in range(-3, 9):
        offset = paired_offset(lead)
        strobe_cycles = gc.strobe_cadence(100, count + 2, cycles, strobes)
        arrivals = [(c - lead, x) for c, x in zip(strobe_cycles, tx)]

        # one run per strobe of the cadence, and per delay of a late sample
        runs = []
        for at in range(40, 40 + strobes):
            due = arrivals[at][0]
            if disturbance == "missing_tx":
                runs.append((at, arrivals[:at] + arrivals[at + 1:], None, due, due))
            elif disturbance == "extra_tx":
                runs.append((at, arrivals + [(due + 1, (30000, 30000))], None, due + 1, due + 1))
            elif disturbance == "late_tx":
                for delay in range(1, arrivals[at + 1][0] - due):
                    moved = arrivals[:at] + [(due + delay, tx[at])] + arrivals[at + 1:]
                    runs.append((at, moved, None, due, due + delay))
            else:
                dropped = strobe_cycles[at] + 1
                runs.append((at, arrivals, dropped, dropped, dropped))

        for at, moved, dropped, first, last in runs:
            model, taken, _ = lead_run(strobe_cycles[:count], moved, dropped)
            after = next(n for n, c in enumerate(strobe_cycles) if c > last)
            for n in range(PAIRED_FROM, count):
                if strobe_cycles[n] < first or n >= after + settle - 1:
                    assert taken[n] == tx[n - offset], \
                        f"lead {lead}, disturbance at strobe {at} (cycles {first} to {last}): " \
                        f"strobe {n} took {taken[n]}, expected {tx[n - offset]}"


FORMED_BY = 40


# both streams at 31 cycles per 8 samples, the transmit cadence phase/8 of a cycle later, so the
# lead is lead - 1 at `phase` samples in eight
def phase_arrivals(strobe_phase, phase, lead, count):
    strobes = gc.strobe_cadence(100, count, 31, 8, strobe_phase)
    arrivals = [(100 + (31 * k + strobe_phase + phase) // 8 - lead, (k + 1, -(k + 1))) for k in range(count + 2)]
    return strobes, arrivals


def phase_offset(leads):
    def fixed(lead):
        if lead <= 0:
            return 2
        return 1 if lead <= 4 else 0

    low, high = min(leads), max(leads)
    if fixed(low) == fixed(high):
        return fixed(low)
    if (low, high) == (0, 1):
        return 1 if leads.count(0) == 1 else 2
    assert (low, high) == (4, 5)
    return 1 if leads.count(4) >= 3 else 0


def stream_run(strobes, arrivals):
    case = gc.Case("stream", True, 32)
    case.core_reset(0, 5)
    for cycle in strobes:
        case.rx(cycle, (0, 0))
    for cycle, sample in arrivals:
        case.tx(cycle, sample)
    case.grow(len(case.lines) + 50)
    model = case.model(trace=True)
    model.start(case.stim())
    fills, status = [], []
    for cycle in strobes:
        model.advance(cycle)
        fills.append(len(model.fifo))
        model.advance(cycle + 1)
        status.append(model.status)
    taken = [entry[0] if entry else None for entry in model.trace.epochs[0].tx_taken]
    assert len(taken) == len(strobes)
    return taken, fills, status


def steady_checks(label, strobes, arrivals, offset):
    count = len(strobes)
    taken, fills, status = stream_run(strobes, arrivals)
    samples = [sample for _, sample in arrivals]

    # formed by strobe 40 and fixed from then on
    for n in range(FORMED_BY, count):
        assert taken[n] == samples[n - offset], f"{label}: strobe {n} took {taken[n]}, expected x[n - {offset}]"

    # nothing discarded from strobe 40 on, so pushes less takes less the fill stays put
    pushed = [sum(1 for cycle, _ in arrivals if cycle < strobe) for strobe in strobes]
    takes = [sum(1 for value in taken[:n] if value is not None) for n in range(count)]
    lost = [pushed[n] - takes[n] - fills[n] for n in range(count)]
    assert set(lost[FORMED_BY:]) == {lost[FORMED_BY]}, f"{label}: samples discarded after strobe {FORMED_BY}"
    flags = [value & (pm.STATUS_TX_UNDERRUN | pm.STATUS_TX_OVERRUN) for value in status]
    assert set(flags) == {0}, f"{label}: STATUS {status[-1]:#x} at the last strobe"

    # 2 everywhere, or 2 and 3 with at most six 3 in eight, or 2 and 1 with one 1 in eight
    steady = fills[FORMED_BY:]
    periods = [steady[n:n + 8] for n in range(len(steady) - 7)]
    values = set(steady)
    if values == {2, 3}:
        assert max(period.count(3) for period in periods) <= 6, f"{label}: fills {steady[:16]}"
    elif values == {1, 2}:
        assert all(period.count(1) == 1 for period in periods), f"{label}: fills {steady[:16]}"
    else:
        assert values == {2}, f"{label}: fills {steady[:16]}"


@pytest.mark.parametrize("lead", range(-3, 9))
def test_tx_pairing_at_transmit_phase(lead):
    count = 120
    for strobe_phase in (0, 3, 6):
        for phase in range(8):
            if phase and lead == -3:
                continue
            strobes, arrivals = phase_arrivals(strobe_phase, phase, lead, count)
            leads = [strobe - cycle for strobe, (cycle, _) in zip(strobes, arrivals)]
            assert set(leads) == ({lead - 1, lead} if phase else {lead})
            assert leads[:8].count(lead - 1) == phase
            steady_checks(f"strobe phase {strobe_phase}, transmit phase {phase}", strobes, arrivals,
                          phase_offset(leads[:8]))


@pytest.mark.parametrize("lead", range(-3, 9))
def test_tx_pairing_three_cycles_per_strobe(lead):
    count = 120
    offset = {-3: 3, -2: 2, -1: 2, 0: 2, 1: 1, 2: 1, 3: 1, 4: 0, 5: 0, 6: 0, 7: -1, 8: -1}[lead]
    strobes = [100 + 3 * n for n in range(count)]
    arrivals = [(100 + 3 * k - lead, (k + 1, -(k + 1))) for k in range(count + 2)]
    steady_checks("three cycles per strobe", strobes, arrivals, offset)


@pytest.mark.parametrize("disturbance", ["missing_tx", "extra_tx", "late_tx", "extra_rx"])
@pytest.mark.parametrize("phase", range(1, 8))
def test_tx_pairing_after_disturbance_at_phase(phase, disturbance):
    count = 100
    settle = 9
    for lead in range(-2, 9):
        strobes, arrivals = phase_arrivals(0, phase, lead, count)
        tx = [sample for _, sample in arrivals]
        offset = phase_offset([strobe - cycle for strobe, (cycle, _) in zip(strobes[:8], arrivals)])

        # one run per strobe of the cadence, and per delay of a late sample
        runs = []
        for at in range(FORMED_BY + 8, FORMED_BY + 16):
            due = arrivals[at][0]
            if disturbance == "missing_tx":
                runs.append((at, arrivals[:at] + arrivals[at + 1:], None, due, due))
            elif disturbance == "extra_tx":
                runs.append((at, arrivals + [(due + 1, (30000, 30000))], None, due + 1, due + 1))
            elif disturbance == "late_tx":
                for delay in range(1, arrivals[at + 1][0] - due):
                    moved = arrivals[:at] + [(due + delay, tx[at])] + arrivals[at + 1:]
                    runs.append((at, moved, None, due, due + delay))
            else:
                dropped = strobes[at] + 1
                runs.append((at, arrivals, dropped, dropped, dropped))

        for at, moved, dropped, first, last in runs:
            _, taken, _ = lead_run(strobes, moved, dropped)
            after = next(n for n, cycle in enumerate(strobes) if cycle > last)
            for n in range(FORMED_BY, count):
                if strobes[n] < first or n >= after + settle - 1:
                    assert taken[n] == tx[n - offset], \
                        f"lead {lead}, disturbance at strobe {at} (cycles {first} to {last}): " \
                        f"strobe {n} took {taken[n]}, expected {tx[n - offset]}"


_RESTART_BASE = {}


def restart_base():
    if not _RESTART_BASE:
        case, cycles = workload_case("restart", 3000, seed=22)
        model = case.model(trace=True)
        model.start(case.stim(), case.ops)
        model.advance(4000)
        _RESTART_BASE["model"] = model
    return clone_model(_RESTART_BASE["model"])


def restart_case(restart_slot_cycle):
    model = restart_base()
    index, slot_start = gc.slot_of(model, 4000)
    effect_target = slot_start + 96 * 2 + restart_slot_cycle
    start = gc.round_up(effect_target - 20 - pm.APB_EFFECT_LOCKED - pm.PULSE_DELAY)
    model.add_ops([pm.ApbOp(pm.KIND_WRITE, start, gc.reg("ctrl"), gc.ENABLE | gc.ADAPT | gc.RESTART)])
    effect = start + 20 + pm.APB_EFFECT_LOCKED + pm.PULSE_DELAY
    return model, effect, gc.slot_of(model, effect)[1]


def test_restart_abort():
    model, effect, slot_start = restart_case(70)
    model.advance(effect)
    inflight = [s.update for s in model.slices]
    assert all(u is not None for u in inflight)
    model.advance(effect + 1)
    assert all(u.aborted for u in inflight)
    assert all(s.update is None and s.capture is None for s in model.slices)
    assert all(b.p_init for s in model.slices for b in s.bands)
    assert all(s.weight_at(q, t, effect) == (0, 0) for s in model.slices for q in range(4) for t in range(8))
    assert all((s.upd_count, s.upd_cycles_max, s.refresh_max) == (0, 0, 0) for s in model.slices)
    model.advance(effect + 2000)
    writes = [w for w in model.trace.weight_writes if slot_start <= w[0] < slot_start + 96]
    assert writes and all(w[0] < effect for w in writes)
    started = [(c, s) for c, s, b, o in model.trace.slots if o == "update" and c > effect]
    assert started
    assert not model.status & pm.STATUS_REP_MISSING


def test_restart_discards_captures_of_earlier_passes():
    pending = 0
    for offset in range(0, 96, 5):
        model, effect, slot_start = restart_case(offset)
        model.advance(effect + 3 * 96)
        for start, q, block in model.trace.pass_starts:
            capture = start + pm.T_CAP
            if start < effect <= capture and model._next_slot_band(capture) == q:
                pending += 1
        used = [p for c, s, b, p in model.trace.snapshots if c > effect]
        assert used and all(p >= effect for p in used)
    assert pending, "no restart fell between a pass start and its capture"


def test_snapshot_freshness():
    model = restart_base()
    index, slot_start = gc.slot_of(model, model.next_cycle)
    model.advance(slot_start + 96)
    target = slot_start + 192
    band = (index + 2) % 4
    stale = clone_model(model)
    for slc in stale.slices:
        slc.last_first_write[band] = target - 2
    for run in (model, stale):
        run.advance(target + 1)
    normal = [o for c, s, b, o in model.trace.slots if c == target]
    forced = [o for c, s, b, o in stale.trace.slots if c == target]
    assert normal == ["update"] * 4
    assert forced == ["idle"] * 4
    for cycle, s, b, pass_start in model.trace.snapshots:
        assert pass_start > max(w[0] for w in model.trace.weight_writes if w[1:] == (s, b, 0) and w[0] < cycle) \
            if any(w[1:] == (s, b, 0) and w[0] < cycle for w in model.trace.weight_writes) else True


def clone_model(model):
    return copy.deepcopy(model, {id(model.stim): model.stim})


def test_weight_write_timing():
    release, first = 5, 400
    for offset in range(48):
        passes = set()
        for m in range(40):
            last = first + offset + 3 * (16 * m + 15)
            for q in range(4):
                passes.add((last + pm.L_PASS + 10 * q, q))
        slots = [(release + pm.S0 + 96 * k, k % 4) for k in range(30)]
        if any((s + pm.W_OFF, q) in passes for s, q in slots[8:]):
            break
    else:
        raise AssertionError("no traffic phase puts a pass on the first weight write")
    case = gc.Case("writes", True, 24)
    case.core_reset(0, release)
    case.apb_reset(0, release)
    gc.workload_setup(case, extra=[(pm.KIND_WRITE, gc.reg("ctrl"), gc.ENABLE | gc.ADAPT)])
    count = 700
    case.stream(first + offset, gc.quantize(gc.ofdm(case.rng, count, 5000)),
                gc.quantize(case.rng.normal(0, 2000, count) + 0j))
    case.grow(first + offset + 3 * count + 100)
    model = case.model(trace=True)
    model.run(case.stim(), case.ops)
    trace = model.trace
    passes = {(start, q) for start, q, _ in trace.pass_starts}
    first_writes = {(cycle, s, band) for cycle, s, band, tap in trace.weight_writes if tap == 0}
    moved = 0
    for slot_start, s, band, outcome in trace.slots:
        if outcome != "update" or slot_start + pm.UPD_LAST_WRITE >= len(model.stim):
            continue
        collide = (slot_start + pm.W_OFF, band) in passes
        expected = slot_start + pm.W_OFF + collide
        assert (expected, s, band) in first_writes
        assert (expected, band) not in passes
        moved += collide
    assert moved


def test_reload_on_zero_basis_in_model():
    case = gc.Case("reload", True, 25)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    case.sequence(10, [(pm.KIND_WRITE, pm.window_address(1, 2, 3, 0), 777),
                       (pm.KIND_WRITE, pm.window_address(1, 2, 3, 1), 999),
                       (pm.KIND_WRITE, gc.reg("ctrl"), gc.ADAPT)])
    count = 600
    cycles = case.stream(400, None, gc.quantize(case.rng.normal(0, 1000, count) + 0j))
    end = case.sequence(cycles[-1] + 300, [(pm.KIND_READ, pm.ADDR_STATUS, 0),
                                            (pm.KIND_READ, pm.window_address(1, 2, 3, 0), 0),
                                            (pm.KIND_READ, pm.window_address(1, 2, 3, 1), 0)])
    case.grow(end + 200)
    model = case.model(trace=True)
    result = model.run(case.stim(), case.ops)
    outcomes = [o for _, _, _, o in model.trace.slots]
    assert "reload" in outcomes and "update" not in outcomes
    status, weight_i, weight_q = result.ops[-3:]
    assert status.rdata & pm.STATUS_P_RELOAD and status.rdata & pm.STATUS_TX_UNDERRUN == 0
    assert (weight_i.rdata, weight_q.rdata) == (777, 999)
    assert all(b.p_init for s in model.slices for b in s.bands)


def test_floor_keeps_slots_idle_in_gap():
    case = gc.Case("floor", True, 26)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    case.sequence(10, [(pm.KIND_WRITE, gc.reg("upd_floor"), 1), (pm.KIND_WRITE, gc.reg("ctrl"), gc.ADAPT)])
    count = 600
    cycles = case.stream(400, None, gc.quantize(case.rng.normal(0, 1000, count) + 0j))
    case.grow(cycles[-1] + 200)
    model = case.model(trace=True)
    model.run(case.stim(), case.ops)
    outcomes = {o for _, _, _, o in model.trace.slots}
    assert outcomes <= {"floor", "idle"} and "floor" in outcomes
    assert not model.status & pm.STATUS_P_RELOAD


def test_transmit_gap_recovery():
    case = gc.Case("gap", True, 27)
    case.core_reset(0, 5)
    case.apb_reset(0, 5)
    gc.workload_setup(case, extra=[(pm.KIND_WRITE, gc.reg("upd_floor"), 1000),
                                   (pm.KIND_WRITE, gc.reg("ctrl"), gc.ENABLE | gc.ADAPT)])
    before, gap, after = 2000, 30 * 4 * 96 // 3, 2500
    tx = gc.quantize(gc.ofdm(case.rng, before + gap + after, 5000))
    for n in range(before, before + gap):
        tx[n] = None
    cycles = case.stream(400, tx, [(0, 0)] * len(tx))
    gc.receive_from_basis(case, gc.pim_channel(case.rng), 4.0)
    case.grow(cycles[-1] + 300)
    model = case.model(trace=True)
    model.run(case.stim(), case.ops)
    epoch = model.trace.epochs[0]
    converged = cancellation(epoch, before - 500, before)
    recovered = cancellation(epoch, len(tx) - 800, len(tx) - 1)
    print(f"\ntransmit gap of 30 slots per band: {converged:.2f} dB before, {recovered:.2f} dB after")
    assert recovered > converged - 1.5
    assert not model.status & pm.STATUS_P_RELOAD


@pytest.mark.long
def test_long_gap(request):
    require_long(request)
    for floor in (0, 1000):
        case = gc.Case("long_gap", True, 28)
        case.core_reset(0, 5)
        case.apb_reset(0, 5)
        gc.workload_setup(case, extra=[(pm.KIND_WRITE, gc.reg("upd_floor"), floor),
                                       (pm.KIND_WRITE, gc.reg("ctrl"), gc.ENABLE | gc.ADAPT)])
        before, gap, after = 3000, 1000 * 4 * 96 // 3, 4000
        tx = gc.quantize(gc.ofdm(case.rng, before + gap + after, 5000))
        for n in range(before, before + gap):
            tx[n] = None
        cycles = case.stream(400, tx, [(0, 0)] * len(tx))
        gc.receive_from_basis(case, gc.pim_channel(case.rng), 4.0)
        case.grow(cycles[-1] + 300)
        model = case.model(trace=True)
        model.run(case.stim(), case.ops)
        epoch = model.trace.epochs[0]
        converged = cancellation(epoch, before - 500, before)
        recovered = cancellation(epoch, len(tx) - 800, len(tx) - 1)
        reloads = sum(1 for _, _, _, o in model.trace.slots if o == "reload")
        print(f"\ntransmit gap of 1000 slots per band, UPD_FLOOR {floor}: {converged:.2f} dB before, "
              f"{recovered:.2f} dB after, {reloads} reloads")
        for slc in model.slices:
            for band in slc.bands:
                if not band.p_init:
                    hermitian_checks(band)
        assert recovered > converged - 1.5
        assert (reloads > 0) == (floor == 0)


def test_core_reset_clears_history():
    case, cycles = workload_case("reset", 2400, seed=29)
    reset_at = cycles[1200] + 1
    case.core_reset(reset_at, 12)
    release = reset_at + 12
    case.quiet(release, release + 40)
    full = case.model().run(case.stim(), case.ops).outputs
    tail = case.stim()[reset_at:]
    alone = case.model().run(tail, []).outputs
    after = [(cycle - reset_at, data) for cycle, data in full if cycle >= release]
    assert len(after) > 1000 and after == alone


def test_apb_access_in_core_reset():
    case = gc.Case("apbreset", False, 30)
    case.core_reset(0, 5)
    case.core_reset(500, 60)
    case.grow(1200)
    ops = [pm.ApbOp(pm.KIND_WRITE, 100, gc.reg("nco_freq"), 5),
           pm.ApbOp(pm.KIND_WRITE, 495, gc.reg("upd_floor"), 7),
           pm.ApbOp(pm.KIND_READ, 700, gc.reg("nco_freq")),
           pm.ApbOp(pm.KIND_READ, 800, gc.reg("upd_floor")),
           pm.ApbOp(pm.KIND_WRITE, 900, 0x024, 1),
           pm.ApbOp(pm.KIND_WRITE, 1000, pm.ADDR_ID, 1)]
    result = case.model().run(case.stim(), ops)
    assert [op.pslverr for op in result.ops] == [0, 1, 0, 0, 1, 1]
    assert [op.rdata for op in result.ops[2:4]] == [0, 0]


def test_register_file():
    case = gc.Case("regs", True, 31)
    case.core_reset(0, 5)
    items = [
        (pm.KIND_WRITE, gc.reg("lambda_shift"), 1), (pm.KIND_READ, gc.reg("lambda_shift"), 0),
        (pm.KIND_WRITE, gc.reg("lambda_shift"), 13), (pm.KIND_READ, gc.reg("lambda_shift"), 0),
        (pm.KIND_WRITE, gc.reg("p_init"), 0x3C0), (pm.KIND_READ, gc.reg("p_init"), 0),
        (pm.KIND_WRITE, gc.reg("ctrl"), 0xF), (pm.KIND_READ, gc.reg("ctrl"), 0),
        (pm.KIND_WRITE, pm.window_address(0, 0, 0, 1), 5),
        (pm.KIND_WRITE, gc.reg("ctrl"), 0), (pm.KIND_WRITE, pm.window_address(3, 1, 4, 0), 0x7FFFFF),
        (pm.KIND_WRITE, pm.window_address(3, 1, 4, 1), 0x400000), (pm.KIND_READ, pm.window_address(3, 1, 4, 0), 0),
        (pm.KIND_READ, pm.window_address(0, 0, 0, 1), 0), (pm.KIND_READ, pm.ADDR_ID, 0),
        (pm.KIND_READ, 0x04C, 0), (pm.KIND_READ, 0x011, 0),
    ]
    end = case.sequence(10, items)
    case.grow(end + 200)
    result = case.model().run(case.stim(), case.ops)
    reads = [(op.pslverr, op.rdata) for op in result.ops if op.kind == pm.KIND_READ]
    assert reads == [(0, 4), (0, 12), (0, 0xC0), (0, 3), (0, 0xFFFFFFFF), (0, 0xFFC00000), (0, pm.ID_VALUE),
                     (1, 0), (1, 0)]
    assert result.ops[8].pslverr == 1


# generator

def test_generator_rejects_sensitive_write():
    case = gc.case_bypass()
    for op in case.ops:
        if op.kind == pm.KIND_WRITE and op.address == gc.reg("align_delay") and op.data == 0:
            sensitive = op
    stim = case.stim()
    model = case.model(trace=True)
    model.run(stim, copy.deepcopy(case.ops))
    epoch = model.trace.epochs[0]
    effect = sensitive.start + 20 + pm.APB_EFFECT_LOCKED
    for n, cycle in enumerate(epoch.strobe_cycles):
        stage = cycle + pm.OUT_STAGE
        if stage >= effect + 10 and (stage - 20 - pm.APB_EFFECT_LOCKED) % 10 == 0:
            sensitive.start = stage - 20 - pm.APB_EFFECT_LOCKED
            break
    case.ops.sort(key=lambda op: op.start)
    with pytest.raises(RuntimeError, match="depend on"):
        gc.evaluate(case)


def read_words(path, width):
    words = [int(line, 16) for line in path.read_text().split()]
    assert all(word < (1 << width) for word in words)
    return words


def test_case_files(tmp_path):
    case = gc.case_bypass()
    stim, result = gc.evaluate(case)
    gc.write_case(case, stim, result, tmp_path)
    folder = tmp_path / "bypass"
    meta = read_words(folder / "meta.mem", 32)
    lines = read_words(folder / "stim.mem", 68)
    ops = read_words(folder / "apb.mem", 128)
    expect = read_words(folder / "expect.mem", 64)
    assert meta == [len(lines), len(ops), len(expect), gc.FLAG_LOCKED | gc.FLAG_CYCLES]
    assert [(word >> 32, word & 0xFFFFFFFF) for word in expect] == result.outputs
    for word, line in zip(lines, stim):
        assert (word >> 67, (word >> 66) & 1, (word >> 65) & 1, (word >> 33) & 0xFFFFFFFF,
                (word >> 32) & 1, word & 0xFFFFFFFF) == line
    starts = [(word >> 96) & 0xFFFFFFF for word in ops]
    assert starts == sorted(starts) and all(start % 10 == 0 for start in starts)


@pytest.mark.long
def test_committed_cases_are_current(request, tmp_path):
    require_long(request)
    for builder in gc.BUILDERS:
        case = builder()
        stim, result = gc.evaluate(case)
        gc.write_case(case, stim, result, tmp_path)
        for name in ("meta.mem", "stim.mem", "apb.mem", "expect.mem"):
            assert (tmp_path / case.name / name).read_text() == (gc.CASES / case.name / name).read_text(), \
                f"{case.name}/{name} differs from the generator's output"
