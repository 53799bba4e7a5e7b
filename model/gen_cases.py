#!/usr/bin/env python3
"""Writes the testbench's case files, tests/cases/RUN/, from the model.

With IQC_TAPS=5 in the environment the model runs at five taps, and the
generator writes that configuration's runs into tests/cases_taps5/RUN/.
"""

import argparse
import os
import sys
import time

import numpy as np

from iqc_model import (ADDR_CAPTURE, ADDR_COMMAND, ADDR_CTRL, ADDR_FREQ_INIT,
                       ADDR_HIST_INTERVAL, ADDR_HIST_PTR, ADDR_HISTORY, ADDR_ID,
                       ADDR_STATUS, ADDR_TAP_INIT, CLK_FIRST_PS, CLK_PERIOD_PS, COEF_FIELD_W,
                       HISTORY_WORDS, ID_VALUE, LANES, MASK24, SNAPSHOT_WORDS, TAPS, apb_time,
                       clk_time, signed)
from stimulus import Builder, RandomBus, Receiver, Stream, Traffic

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                      '..', 'tests', 'cases' if TAPS == 3 else 'cases_taps%d' % TAPS))
LATENCY = 11
TRACKING_TAPS = {(0, 0): 0x400, (0, 2): 7, (0, 3): 9}


# rst_n line to the first edge with the top's logic in reset: two synchronizer
# stages and the two stages that keep the top in step with the tiles
TOP_RESET_DELAY = 4

# loop gains of the runs with the carrier loop on at full level
KP = 5
KI = 3


def ctrl(qam16=0, adapt=0, loop=0, freeze=0, mu=0, kp=0, ki=0):
    return (qam16 | (adapt << 1) | (loop << 2) | (freeze << 3) | (mu << 4)
            | (kp << 8) | (ki << 12))


def command(tap=0, freq=0, capture=0):
    return 1 | (tap << 1) | (freq << 2) | (capture << 3)


def tap_addr(tap, part):
    return ADDR_TAP_INIT + 4 * (4 * tap + part)


def capture_addr(word, slot):
    return ADDR_CAPTURE + 16 * word + 4 * slot


def history_addr(word, slot):
    return ADDR_HISTORY + 32 * word + 4 * slot


def clk_edge_after(apb_edge):
    """First clk edge later than an apb_pclk edge."""
    return (apb_time(apb_edge) - CLK_FIRST_PS) // CLK_PERIOD_PS + 1


def apb_edge_after(time_ps):
    """First apb_pclk edge later than a time."""
    return max(0, (time_ps - apb_time(0)) // (apb_time(1) - apb_time(0)) + 1)


def start(b, reset_lines=40, apb_reset=3):
    """Both resets asserted from the first edge, long enough for the synchronizers."""
    b.reset_clk(0, reset_lines)
    b.apb_reset(apb_reset)


def configure(b, control, freq_init=None, taps=None, interval=None, **commands):
    b.write(ADDR_CTRL, control)
    if freq_init is not None:
        b.write(ADDR_FREQ_INIT, freq_init & MASK24)
    for (tap, part), value in (taps or {}).items():
        b.write(tap_addr(tap, part), value & 0xFFF)
    if interval is not None:
        b.write(ADDR_HIST_INTERVAL, interval)
    b.write(ADDR_COMMAND, command(**commands))


def align_apb(b, edge):
    """Idles the bus so that the next operation starts at apb_pclk edge edge."""
    now = b.flush()
    assert edge > now, 'APB alignment in the past'
    b.idle_apb(edge - now)


def first_event(events, kind, after):
    for name, edge in events:
        if name == kind and edge >= after:
            return edge
    raise RuntimeError('no %s event after edge %d' % (kind, after))


def sample_at(angle_turns, radius=127):
    value = radius * np.exp(2j * np.pi * angle_turns)
    return (int(np.clip(np.rint(value.real), -128, 127)),
            int(np.clip(np.rint(value.imag), -128, 127)))


def pattern_lines(first, valid_bits):
    """A valid pattern that starts at line first; lines past it are valid."""
    bits = list(valid_bits)

    def pattern(n):
        offset = n - first
        return bits[offset] if 0 <= offset < len(bits) else 1
    return pattern


def qam_stream(seed, **kwargs):
    settings = dict(qam16=True, amplitude=0.8, gain=1.08, skew_deg=5.0, step=1906,
                    phase=0.01, noise=1.5)
    settings.update(kwargs)
    return Stream(Receiver(seed, **settings))


def qpsk_stream(seed, **kwargs):
    settings = dict(qam16=False, amplitude=1.0, gain=1.08, skew_deg=5.0, step=1906,
                    phase=0.03, noise=1.5)
    settings.update(kwargs)
    return Stream(Receiver(seed, **settings))


# Case files
def run_length(keys):
    groups = []
    for key in keys:
        if groups and groups[-1][0] == key and groups[-1][1] < 0xFFFF:
            groups[-1][1] += 1
        else:
            groups.append([key, 1])
    return groups


def write_words(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write('%0*x\n' % (digits, word))


def clk_words(lines):
    keys = [(line[0], line[1], line[2], line[4]) for line in lines]
    words = []
    for (rst_n, valid, data, tx), count in run_length(keys):
        words.append((count << 259) | (rst_n << 258) | (valid << 257) | (data << 129) | tx)
    return words


def expect_words(expect):
    words = []
    for (care_valid, care_data, care_tx, eq_valid, eq_data, tx_out), count in run_length(expect):
        words.append((count << 293) | (care_valid << 292) | (care_data << 291)
                     | (care_tx << 290) | (eq_valid << 289) | (eq_data << 129) | tx_out)
    return words


def save(name, b, meta_words=(0, 0, 0, 0), expect_ref=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    edges = len(b.lines)
    expect = b.sim.expect[:edges]
    assert len(expect) == edges
    assert b.ops[-1][0] == 0 and b.sim.master.index == len(b.ops) - 1, 'APB list not used up'
    records = b.sim.master.records
    assert all(data is not None for _, data, _ in records), 'read of an unwritten word'

    write_words(os.path.join(folder, 'clk.hex'), clk_words(b.lines), 69)
    write_words(os.path.join(folder, 'expect.hex'), expect_words(expect), 78)
    write_words(os.path.join(folder, 'apb.hex'),
                [(op << 64) | ((arg & 0xFFFFFFFF) << 32) | (data & 0xFFFFFFFF)
                 for op, arg, data in b.ops], 17)
    write_words(os.path.join(folder, 'apb_expect.hex'),
                [(edge << 36) | (data << 4) | err for edge, data, err in records], 17)
    write_words(os.path.join(folder, 'meta.hex'), [edges] + list(meta_words), 8)
    if expect_ref is not None:
        write_words(os.path.join(folder, 'expect_ref.hex'), expect_words(expect_ref[:edges]), 78)
    return edges


def valid_outputs(expect, first, last):
    return sum(1 for k in range(first, last + 1) if expect[k][0] and expect[k][3])


def first_difference(expect, reference, after):
    for k in range(after, min(len(expect), len(reference))):
        if expect[k][3] and expect[k][4] != reference[k][4]:
            return k
    return None


# Runs
def run_workload():
    """16-QAM at full rate with loop and adaptation on, then two perturbed vectors,
    one for each path, with a compute reset between them."""
    b = Builder()
    stream = Stream(Receiver(101, qam16=True, amplitude=0.8, gain=1.08, skew_deg=5.0,
                             step=1906, phase=0.01, noise=1.5))
    b.tx_source = RandomBus(102)
    start(b)
    taps = {(0, 0): 0x480, (0, 2): 0x030, (0, 3): 0x030}
    configure(b, ctrl(qam16=1, adapt=1, loop=1, mu=2, kp=KP, ki=KI), freq_init=1800,
              taps=taps, tap=1, freq=1)
    b.flush()
    first = b.edge
    b.traffic = Traffic(stream)
    b.flush_to(first + 3200)
    window = (first + 16, b.edge)

    # phase path: adaptation off, loop on
    configure(b, ctrl(qam16=1, adapt=0, loop=1, mu=2, kp=KP, ki=KI))
    b.flush()
    phase_edge = b.edge + 30
    place_perturbation(b, phase_edge, 16)
    b.flush_to(phase_edge + 60)

    # The phase path changes F and P for good, so a compute reset clears the state
    # before the coefficient path is measured against the same reference.
    b.reset_clk(b.edge + 10, 2)
    b.flush_to(b.edge + 60)
    configure(b, ctrl(qam16=1, adapt=1, loop=0, mu=2, kp=KP, ki=KI), freq_init=1906,
              taps=taps, tap=1, freq=1)
    b.flush_to(b.edge + 400)
    coef_edge = b.edge + 30
    place_perturbation(b, coef_edge, 12)
    b.flush_to(coef_edge + 60)

    configure(b, ctrl(qam16=1, adapt=1, loop=1, mu=2, kp=KP, ki=KI))
    b.flush_to(first + 5650)
    b.finish()

    reference = b.replay([phase_edge, coef_edge])
    edges = save('workload', b, (window[0], window[1], phase_edge, coef_edge), reference)

    expect = b.sim.expect
    phase_count = first_difference(expect, reference, phase_edge + LATENCY + 2) - LATENCY - 1 - phase_edge
    coef_count = first_difference(expect, reference, coef_edge + LATENCY + 2) - LATENCY - 1 - coef_edge
    symbols = 8 * valid_outputs(expect, window[0], window[1]) / (window[1] - window[0] + 1)
    return edges, {
        'symbols_per_cycle': symbols,
        'phase_path_vectors': phase_count,
        'coefficient_path_vectors': coef_count,
        'loop_latency_cycles': max(phase_count, coef_count + 3),
    }


def place_perturbation(b, edge, expected):
    """Replaces lanes 0 to 4 of the vector at edge with one strong sample, choosing
    its angle so that the first later output that changes is expected vectors on.
    Lanes 5 to 7 are kept, so the ring passes nothing on to the next vector."""
    base = b.probe()
    base.flush_to(edge + 40)
    for step in range(32):
        sample = sample_at(step / 32)

        def perturb(valid, lanes, sample=sample):
            return valid, [sample] * 5 + list(lanes[5:])
        trial = b.probe()
        trial.override(edge, perturb)
        trial.flush_to(edge + 40)
        line = first_difference(trial.sim.expect, base.sim.expect, edge + LATENCY + 2)
        if line is not None and line - LATENCY - 1 - edge == expected:
            b.override(edge, perturb)
            return sample
    raise RuntimeError('no perturbation at edge %d shows latency %d' % (edge, expected))


def run_qpsk():
    """QPSK slicing with adaptation on and off, and firmware tap and frequency loads
    in mid-traffic. The loop stays off and the linear tap takes out the static phase."""
    b = Builder()
    stream = qpsk_stream(301)
    start(b)
    configure(b, ctrl(adapt=1, mu=3), freq_init=1906, taps={(0, 0): 0x3C0}, tap=1, freq=1)
    b.flush()
    first = b.edge
    b.traffic = Traffic(stream)
    b.flush_to(first + 900)

    # adaptation off, taps frozen
    configure(b, ctrl(adapt=0, mu=3))
    b.flush_to(b.edge + 300)

    # firmware tap load in mid-traffic, adaptation still off
    taps = {(0, 0): 0x4E0, (0, 1): 0x050, (0, 2): 0x02D, (0, 3): 0x038,
            (1, 0): 0xFF0, (2, 1): 0x008, (3, 2): 0xFFC}
    configure(b, ctrl(adapt=0, mu=3), taps=taps, tap=1)
    b.flush_to(b.edge + 300)

    # frequency load a little off, adaptation on at a new step size
    b.write(ADDR_FREQ_INIT, 1930)
    configure(b, ctrl(adapt=1, mu=1), freq=1)
    b.flush_to(b.edge + 600)

    # tap load while adapting, then both loads at once
    configure(b, ctrl(adapt=1, mu=1), tap=1)
    b.flush_to(b.edge + 200)
    b.write(ADDR_FREQ_INIT, 1906)
    b.write(tap_addr(0, 0), 0x400)
    configure(b, ctrl(adapt=1, mu=4), tap=1, freq=1)
    b.flush_to(b.edge + 300)
    b.finish()
    return save('qpsk', b), {}


def run_bubbles():
    """Single bubbles, bursts and gaps longer than the loop, with junk data on every
    bubble. First 16-QAM with adaptation on and the loop off, then the tracking
    setup with the loop on."""
    b = Builder()
    stream = qam_stream(401)
    rng = np.random.default_rng(402)
    start(b)
    configure(b, ctrl(qam16=1, adapt=1, mu=2), freq_init=1906, freq=1)
    b.flush()

    bits = [1] * 120
    for period in (2, 3, 5, 7, 4):
        bits += [0 if i % period == period - 1 else 1 for i in range(period * 24)]
    while len(bits) < 1100:
        bits += [1] * int(rng.integers(1, 9)) + [0] * int(rng.integers(1, 9))
    first = b.edge
    b.traffic = Traffic(stream, pattern_lines(first, bits), rng)
    b.flush_to(first + len(bits))

    # long gaps, isolated vectors, gaps around the loop latency
    bits = []
    for gap in (14, 15, 16, 17, 18, 20, 40, 100):
        bits += [0] * gap + [1] + [0] * gap + [1] * 3
    for gap in range(10, 20):
        bits += [1] + [0] * gap
    bits += [1] * 30 + [0] * 60 + [1] * 30
    bits += list(rng.random(300) < 0.5)
    first = b.edge
    b.traffic = Traffic(stream, pattern_lines(first, bits), rng)
    b.flush_to(first + len(bits))

    # loop on, adaptation off
    stream = qpsk_stream(403)
    configure(b, ctrl(loop=1, kp=KP, ki=KI), freq_init=1700, taps=TRACKING_TAPS, tap=1, freq=1)
    b.flush()
    bits = []
    while len(bits) < 700:
        bits += [1] * int(rng.integers(1, 6)) + [0] * int(rng.integers(1, 4))
    bits += ([0] * 16 + [1] * 4) * 10
    first = b.edge
    b.traffic = Traffic(stream, pattern_lines(first, bits), rng)
    b.flush_to(first + len(bits))
    b.finish()
    return save('bubbles', b), {}


def run_resets():
    """Each reset alone in mid-traffic, both together at their minimum length,
    a compute reset in each cycle of a settings transfer and of a window read,
    and an APB reset in each cycle of a repeated transfer."""
    b = Builder()
    stream = qam_stream(901)
    rng = np.random.default_rng(902)
    start(b)
    control = ctrl(qam16=1, adapt=1, mu=2)
    configure(b, control, freq_init=1906, taps={(0, 0): 0x460, (0, 2): 0x02C, (0, 3): 0x038},
              interval=2, tap=1, freq=1)
    b.flush()
    b.traffic = Traffic(stream, lambda n: (n * 2654435761) % 16 != 0, rng)
    b.flush_to(b.edge + 150)

    # compute reset alone, minimum and longer
    b.reset_clk(b.edge + 10, 2)
    b.flush_to(b.edge + 200)
    b.reset_clk(b.edge + 10, 25)
    b.flush_to(b.edge + 200)

    # APB reset alone, then the registers read back as defaults
    b.apb_reset(2)
    b.read(ADDR_CTRL)
    b.read(ADDR_STATUS)
    b.flush_to(b.edge + 100)
    configure(b, control, freq_init=1906, taps={(0, 0): 0x460, (0, 2): 0x02C, (0, 3): 0x038},
              interval=2)
    b.flush_to(b.edge + 100)

    # both at their minimum, overlapping, then the compute reset just after
    for lag in (1, 3):
        now = b.flush()
        b.apb_reset(2)
        b.reset_clk(clk_edge_after(now + lag) - 1, 2)
        b.flush_to(b.edge + 150)
        configure(b, control, freq_init=1906,
                  taps={(0, 0): 0x460, (0, 2): 0x02C, (0, 3): 0x038}, interval=2)
        b.flush_to(b.edge + 60)

    # a compute reset in each cycle of a settings transfer with commands
    taps_value = 0x460
    for offset in range(-4, 4):
        taps_value ^= 0x0A0
        b.write(tap_addr(0, 0), taps_value)
        transfer_reset(b, command(tap=1, freq=1), offset)
    for offset in (-12, -2, -1, 0, 1):
        taps_value ^= 0x0A0
        b.write(tap_addr(0, 0), taps_value)
        transfer_reset(b, command(tap=1), offset, 'ack_clear')

    # a compute reset in each cycle of a window read
    configure(b, control | ctrl(freeze=1), freq_init=1906, interval=2)
    b.flush_to(b.edge + 20)
    for offset in (-3, -2, -1, 0, 1, 2, 3, 5, 12, 30):
        addr = ADDR_HIST_PTR if offset % 2 else history_addr(1, 7)
        read_reset(b, addr, offset)
    b.read(ADDR_STATUS)

    # an APB reset in each cycle of the repeated transfer
    configure(b, control, freq_init=1906, interval=0)
    for offset in range(0, 8):
        auto_transfer_apb_reset(b, offset)
    b.read(ADDR_STATUS)
    b.read(ADDR_CTRL)
    b.flush_to(b.edge + 60)
    b.finish()
    return save('resets', b), {}


def transfer_reset(b, data, offset, anchor='apply'):
    """Issues a COMMAND write and places a two-edge compute reset so that the
    top's logic is in reset from the anchor event plus offset."""
    probe = b.probe()
    now = probe.edge
    probe.write(ADDR_COMMAND, data)
    probe.flush()
    edge = first_event(probe.sim.compute.events, anchor, now) + offset
    b.reset_clk(edge - TOP_RESET_DELAY, 2)
    b.write(ADDR_COMMAND, data)
    b.flush_to(edge + 160)
    return edge


def read_reset(b, addr, offset):
    """A window read with a two-edge compute reset placed from the clk side's
    first RAM input edge plus offset."""
    probe = b.probe()
    now = probe.edge
    probe.read(addr)
    probe.flush()
    edge = first_event(probe.sim.compute.events, 'mem_start', now) + offset
    b.reset_clk(edge - TOP_RESET_DELAY, 2)
    b.read(addr)
    b.flush_to(edge + 160)
    return edge


def auto_transfer_apb_reset(b, offset):
    """A two-edge compute reset starts the repeated transfer, and an APB reset of
    two edges is placed so that the APB logic is in reset from the transfer's
    request edge plus offset."""
    now = b.flush()
    reset_line = b.edge + 40
    probe = b.probe()
    probe.reset_clk(reset_line, 2)
    probe.wait_clk(reset_line + 400)
    probe.flush()
    reset_time = CLK_FIRST_PS + reset_line * CLK_PERIOD_PS
    request = first_event(probe.sim.apb.events, 'auto_req', max(now, apb_edge_after(reset_time)))
    b.reset_clk(reset_line, 2)
    target = request + offset
    align_apb(b, target - 3)
    b.apb_reset(2)
    b.flush_to(b.edge + 120)
    return target


def run_first_access():
    """Accesses in the first cycle after each reset ends, and accesses refused or
    held while the logic behind them is in reset."""
    b = Builder()
    stream = qam_stream(1001)
    start(b)

    # first accesses after the power-on resets
    b.read(ADDR_STATUS)
    b.read(capture_addr(0, 0))
    b.write(ADDR_COMMAND, command())
    b.write(ADDR_CTRL, ctrl(qam16=1, adapt=1, mu=2))
    b.read(ADDR_STATUS)
    b.write(ADDR_FREQ_INIT, 1906)
    b.write(ADDR_COMMAND, command(freq=1))
    b.flush()
    b.traffic = Traffic(stream)
    b.flush_to(b.edge + 60)

    # a long compute reset with accesses during it
    now = b.flush()
    b.reset_clk(clk_edge_after(now) + 2, 250)
    b.read(ADDR_STATUS)
    b.read(ADDR_STATUS)
    b.read(ADDR_STATUS)
    b.write(ADDR_COMMAND, command(tap=1))
    b.read(capture_addr(3, 0))
    b.read(ADDR_HIST_PTR)
    b.write(tap_addr(0, 1), 0x020)
    b.write(ADDR_CTRL, ctrl(qam16=1, adapt=1, mu=1))
    b.read(ADDR_STATUS)
    b.flush_to(b.edge + 100)

    # the first cycle after a short compute reset ends
    for gap in (0, 1, 2):
        now = b.flush()
        first_after = now + 6
        line = clk_edge_after(first_after) - 4
        b.reset_clk(line, 2)
        b.idle_apb(first_after + gap - 2 - now)
        b.write(ADDR_COMMAND, command(tap=1))
        b.write(ADDR_COMMAND, command(tap=1))
        b.read(ADDR_STATUS)
        b.flush_to(b.edge + 120)

    # the first cycle after an APB reset ends
    for first in (ADDR_COMMAND, ADDR_CAPTURE, ADDR_CTRL):
        b.apb_reset(2)
        if first == ADDR_COMMAND:
            b.write(ADDR_COMMAND, command())
            b.write(ADDR_COMMAND, command())
        elif first == ADDR_CAPTURE:
            b.read(capture_addr(0, 0))
            b.read(ADDR_STATUS)
            b.read(ADDR_STATUS)
        else:
            b.read(ADDR_CTRL)
            b.write(ADDR_CTRL, ctrl(qam16=1, adapt=1, mu=3))
            b.write(ADDR_COMMAND, command())
        b.flush_to(b.edge + 60)

    # both resets, then the first accesses
    now = b.flush()
    b.apb_reset(2)
    b.reset_clk(clk_edge_after(now + 1), 2)
    b.read(ADDR_STATUS)
    b.write(ADDR_COMMAND, command())
    b.write(ADDR_CTRL, ctrl(qam16=1, adapt=1, mu=2))
    b.read(ADDR_STATUS)
    b.write(ADDR_COMMAND, command())
    b.flush_to(b.edge + 100)
    b.finish()
    return save('first_access', b), {}


class FullScale:
    """Vectors of uniform random full-scale samples."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)

    def next(self):
        return [(int(i), int(q)) for i, q in self.rng.integers(-128, 128, (LANES, 2))]


def run_apb():
    """Every register and its mask, the error answers, writes that wait on a
    transfer, and settings changed in mid-traffic."""
    b = Builder()
    stream = qam_stream(801)
    start(b)

    # reset values, and address bits 1:0 ignored
    for addr in (ADDR_ID, ADDR_CTRL, ADDR_HIST_INTERVAL, ADDR_FREQ_INIT, ADDR_COMMAND,
                 ADDR_STATUS, tap_addr(0, 0), tap_addr(0, 1), tap_addr(3, 3), 0x0003, 0x0007):
        b.read(addr)

    # errors
    for addr in (ADDR_ID, ADDR_STATUS, ADDR_HIST_PTR, capture_addr(0, 0), history_addr(0, 0),
                 0x0018):
        b.write(addr, 0x12345678)
    for addr in (0x0018, 0x00FC, 0x0140, 0x2000, 0x6000, 0x8804, 0xFFFC,
                 history_addr(0, 0), ADDR_HIST_PTR):
        b.read(addr)

    # every bit of every register
    registers = [ADDR_CTRL, ADDR_HIST_INTERVAL, ADDR_FREQ_INIT]
    registers += [tap_addr(k, p) for k in range(4) for p in range(4)]
    for addr in registers:
        b.write(addr, 0xFFFFFFFF)
    for addr in registers:
        b.read(addr)

    # distinct taps through a tap load into the datapath
    taps = {(0, 0): 0x400}
    for i in range(1, 16):
        taps[(i // 4, i % 4)] = (1 << (i - 1)) if i <= 12 else (0xFFF, 0x801, 0x555)[i - 13]
    b.write(ADDR_HIST_INTERVAL, 0)
    configure(b, ctrl(qam16=1, mu=2), freq_init=0xABCDEF, taps=taps, tap=1, freq=1)
    b.read(ADDR_STATUS)
    b.flush()
    b.traffic = Traffic(stream)
    b.flush_to(b.edge + 60)

    # Full-scale samples reach every partial product of every tap. The taps are
    # moderate and of both signs, so that the sums do not saturate.
    rng = np.random.default_rng(804)
    moderate = {(k, p): int(rng.integers(40, 160)) * (1 if rng.integers(0, 2) else -1)
                for k in range(TAPS) for p in range(4)}
    configure(b, ctrl(qam16=1, mu=2), taps=moderate, tap=1)
    b.flush()
    b.traffic = Traffic(FullScale(803))
    b.flush_to(b.edge + 200)
    b.traffic = Traffic(stream)

    # writes behind a transfer: back to back with COMMAND, and behind the
    # repeated transfer that follows a compute reset
    b.write(ADDR_COMMAND, command(freq=1))
    b.write(ADDR_FREQ_INIT, 1906)
    b.write(ADDR_COMMAND, command(freq=1))
    b.read(ADDR_STATUS)
    now = b.flush()
    b.reset_clk(clk_edge_after(now) + 1, 2)
    b.write(ADDR_CTRL, ctrl(qam16=1, mu=2))
    b.write(ADDR_HIST_INTERVAL, 7)
    b.read(ADDR_STATUS)
    b.write(tap_addr(3, 3), 0x001)
    b.write(ADDR_COMMAND, command(freq=1))
    b.read(ADDR_STATUS)
    b.write(tap_addr(0, 0), 0x400)
    for i in range(1, 16):
        b.write(tap_addr(i // 4, i % 4), 0)
    b.write(ADDR_COMMAND, command(tap=1))
    b.write(ADDR_CTRL, ctrl(qam16=1, adapt=1, mu=2))
    b.write(ADDR_COMMAND, command())
    b.write(ADDR_HIST_INTERVAL, 5)
    b.read(ADDR_HIST_INTERVAL)
    b.flush_to(b.edge + 300)

    # settings changed in mid-traffic
    for control in (ctrl(qam16=0, adapt=1, mu=2), ctrl(qam16=1, adapt=0, mu=2),
                    ctrl(qam16=1, adapt=1, mu=5), ctrl(qam16=1, adapt=1, mu=1, loop=1, kp=1)):
        configure(b, control)
        b.flush_to(b.edge + 60)

    # every command bit in one write
    b.write(ADDR_CTRL, ctrl(qam16=1, adapt=1, mu=2))
    b.write(ADDR_COMMAND, 0xF)
    b.read(ADDR_STATUS)
    b.read(capture_addr(5, 1))
    b.read(ADDR_COMMAND)
    b.flush_to(b.edge + 100)
    b.finish()
    return save('apb', b), {}


def run_capture():
    """A full capture with a restart, reads refused while busy, and window reads
    on both RAMs, across their boundary and over every slice."""
    b = Builder()
    stream = qam_stream(601)
    rng = np.random.default_rng(602)
    start(b)
    configure(b, ctrl(qam16=1), freq_init=1906, freq=1)
    b.flush()
    b.traffic = Traffic(stream, lambda n: (n * 2654435761) % 10 < 8, rng)

    b.write(ADDR_COMMAND, command(capture=1))
    b.read(ADDR_STATUS)
    b.read(capture_addr(0, 0))
    b.flush_to(b.edge + 80)

    # restart while busy
    b.write(ADDR_COMMAND, command(capture=1))
    b.read(ADDR_STATUS)
    b.read(capture_addr(511, 3))
    b.flush()
    events = b.sim.compute.events
    restart = [edge for name, edge in events if name == 'capture_start'][-1]
    b.flush_to(restart + 700)
    assert any(name == 'capture_last' and edge > restart for name, edge in events)
    b.traffic = None
    b.read(ADDR_STATUS)

    reads = [(0, s) for s in range(4)] + [(1, 0)]
    reads += [(255, s) for s in range(4)] + [(256, s) for s in range(4)] + [(257, 3)]
    reads += [(511, s) for s in range(4)]
    reads += [(37, 1), (128, 2), (300, 1), (400, 3), (480, 0)]
    for word, slot in reads:
        b.read(capture_addr(word, slot))

    # a new capture clears done, and reads are refused again
    b.traffic = Traffic(stream)
    b.write(ADDR_COMMAND, command(capture=1))
    b.read(ADDR_STATUS)
    b.read(capture_addr(256, 0))
    b.flush_to(b.edge + 60)
    b.traffic = None
    b.read(ADDR_STATUS)
    b.finish()
    return save('capture', b), {}


def run_history():
    """Snapshots with the ring wrapping, reads refused while not frozen, freeze,
    window and pointer reads, then new intervals and a second freeze."""
    b = Builder()
    stream = qpsk_stream(701)
    rng = np.random.default_rng(702)
    start(b)
    configure(b, ctrl(loop=1, kp=KP, ki=KI), freq_init=1700, taps=TRACKING_TAPS, interval=3,
              tap=1, freq=1)
    b.flush()
    b.traffic = Traffic(stream, lambda n: (n * 40503) % 7 != 0, rng)

    b.read(ADDR_HIST_PTR)
    b.read(history_addr(0, 0))
    b.flush_to(b.edge + 260)

    # freeze and read back
    configure(b, ctrl(loop=1, kp=KP, ki=KI, freeze=1))
    b.read(ADDR_STATUS)
    b.read(ADDR_HIST_PTR)
    b.flush()
    ptr = b.sim.compute.hist_ptr
    assert b.sim.compute.hist_seq > 64, 'the ring has not wrapped'
    newest = (ptr - 1) % 64
    reads = [(newest, s) for s in range(8)] + [(ptr, s) for s in range(8)]
    reads += [(0, 0), (63, 7), (1, 4), ((ptr + 1) % 64, 5)]
    for word, slot in reads:
        b.read(history_addr(word, slot))

    # unfreeze with adaptation on and a longer interval
    b.write(ADDR_HIST_INTERVAL, 40)
    configure(b, ctrl(adapt=1, mu=0, loop=1, kp=KP, ki=KI))
    b.read(ADDR_STATUS)
    b.read(ADDR_HIST_PTR)
    b.flush_to(b.edge + 300)
    configure(b, ctrl(adapt=1, mu=0, loop=1, kp=KP, ki=KI, freeze=1))
    b.read(ADDR_HIST_PTR)
    b.flush()
    ptr = b.sim.compute.hist_ptr
    for slot in range(8):
        b.read(history_addr((ptr - 1) % 64, slot))
    b.read(history_addr((ptr - 2) % 64, 6))

    # interval 0 stops snapshots without the freeze bit
    b.write(ADDR_HIST_INTERVAL, 0)
    configure(b, ctrl(adapt=1, mu=0, loop=1, kp=KP, ki=KI))
    b.flush_to(b.edge + 200)
    b.read(ADDR_HIST_PTR)
    configure(b, ctrl(adapt=1, mu=0, loop=1, kp=KP, ki=KI, freeze=1))
    b.read(ADDR_HIST_PTR)
    b.read(ADDR_STATUS)
    b.finish()
    return save('history', b), {'snapshots': b.sim.compute.hist_seq}


def run_tracking():
    """QPSK carrier tracking with adaptation off."""
    b = Builder()
    stream = qpsk_stream(501)
    start(b)
    configure(b, ctrl(loop=1, kp=KP, ki=KI), freq_init=1500, taps=TRACKING_TAPS, tap=1, freq=1)
    b.flush()
    first = b.edge
    b.traffic = Traffic(stream)
    b.flush_to(first + 1500)

    # wrong frequency loaded in mid-traffic, then re-acquired
    b.write(ADDR_FREQ_INIT, 2300)
    b.write(ADDR_COMMAND, command(freq=1))
    b.flush_to(b.edge + 800)

    # tracking through bubbles
    rng = np.random.default_rng(502)
    b.traffic = Traffic(stream, pattern_lines(b.edge, rng.random(800) < 0.75), rng)
    b.flush_to(b.edge + 800)

    # loop off holds F, then on again
    b.traffic = Traffic(stream)
    configure(b, ctrl(loop=0, kp=KP, ki=KI))
    b.flush_to(b.edge + 200)
    configure(b, ctrl(loop=1, kp=KP, ki=KI))
    b.flush_to(b.edge + 300)
    b.finish()
    freq = signed(b.sim.compute.freq, 24)
    return save('tracking', b), {'final_freq': freq}


def run_tx():
    """tx_in patterns through a compute reset and an APB reset."""
    words = []
    rng = np.random.default_rng(201)
    for _ in range(60):
        words.append(int(rng.integers(0, 1 << 63)) | (int(rng.integers(0, 1 << 63)) << 63)
                     | (int(rng.integers(0, 8)) << 126))
    full = (1 << 129) - 1
    words += [1 << bit for bit in range(129)]
    words += [full ^ (1 << bit) for bit in range(129)]
    words += [full, 0, full, 0, 0x5 * (full // 0xF), 0xA * (full // 0xF)]
    for _ in range(120):
        words.append(int(rng.integers(0, 1 << 63)) | (int(rng.integers(0, 1 << 63)) << 63)
                     | (int(rng.integers(0, 8)) << 126))

    b = Builder()
    b.tx_source = lambda n: words[n % len(words)]
    start(b, reset_lines=8)
    b.wait_clk(150)
    b.apb_reset(2)
    b.flush()
    b.reset_clk(b.edge + 40, 2)
    b.flush_to(len(words) + 20)
    b.finish()
    return save('tx', b), {}


# A compute reset that cuts an acknowledge after the APB side's first
# synchronizer flop has taken it, with the next access right behind
CUT_TAP = 0x210
PASS_TAP = 0x400
CUT_ROUNDS = 11

# apb_pclk edge m falls (23 + m) mod 909 ps after a clk edge, so the edges line
# up at m = 886 and again 909 edges later. The handshake run keeps its bus and
# both handshakes idle within 116 edges of the first and ends before the
# second, so that no crossing is sampled within 116 ps of a change.
ALIGNED_EDGE = 886
QUIET_EDGES = 116


def line_from(time_ps):
    """First clk.hex line driven at or after a time."""
    return -(-(time_ps - 100 - CLK_FIRST_PS) // CLK_PERIOD_PS) + 1


def seen_edge(clk_edge):
    """apb_pclk edge at which a change at a clk edge is first seen."""
    return apb_edge_after(clk_time(clk_edge)) + 2


def cut_edges(rise):
    """clk edges from the first flop's edge to the next apb_pclk edge."""
    flop = apb_edge_after(clk_time(rise))
    edges = [k for k in range(clk_edge_after(flop), clk_edge_after(flop + 1))
             if clk_time(k) < apb_time(flop + 1)]
    assert len(edges) >= CUT_ROUNDS
    return flop, edges[:CUT_ROUNDS]


def transfer_count(b):
    return sum(1 for op in b.ops if op[0] in (1, 2))


def own_acknowledge(b, request):
    """The settings acknowledge that answers a request: the first to rise after it."""
    compute = b.sim.compute
    edge = min(k for k, _ in compute.acknowledges if clk_time(k) > apb_time(request))
    tag = dict(b.sim.apb.requests)[request]
    assert (edge, tag) in compute.acknowledges, 'acknowledge on the wrong line'
    return edge


def settings_cut(b, index, second, second_reset=None):
    """COMMAND A (apply) and COMMAND B right behind it, with A decided at P0. The
    compute reset puts the top's logic in reset at edge index of A's cut window.
    second_reset adds a reset of 13 lines (11.8 ns) from 2.5 ns before P0 + 6
    ('fixed') or before B's own request ('own')."""
    now = b.flush()
    probe = b.probe()
    known = len(probe.sim.compute.acknowledges)
    probe.write(ADDR_COMMAND, command())
    probe.write(ADDR_COMMAND, second)
    probe.flush()
    flop, edges = cut_edges(probe.sim.compute.acknowledges[known][0])
    cut = edges[index]
    b.reset_clk(cut - TOP_RESET_DELAY, 2)

    if second_reset == 'fixed':
        b.reset_clk(line_from(apb_time(now + 2 + 6) - 2500), 13)
    elif second_reset == 'own':
        probe = b.probe()
        probe.write(ADDR_COMMAND, command())
        probe.write(ADDR_COMMAND, second)
        probe.flush()
        requests = [edge for name, edge in probe.sim.apb.events if name == 'req' and edge >= now]
        b.reset_clk(line_from(apb_time(requests[1]) - 2500), 13)

    first = transfer_count(b)
    b.write(ADDR_COMMAND, command())
    b.write(ADDR_COMMAND, second)
    b.flush_to(b.edge + 160)
    records = b.sim.master.records
    assert records[first][2] == 0
    requests = [edge for name, edge in b.sim.apb.events if name == 'req' and edge >= now]
    assert requests[0] == now + 2 and flop == now + 3
    answer = records[first + 1]
    if answer[2] == 0:
        own = own_acknowledge(b, requests[1])
        assert answer[0] == seen_edge(own) + 1, 'B completed away from its own acknowledge'
    return answer


def tap_round(b, control, index, second_reset):
    """Tap load B behind A with two compute resets, then the newest snapshot read
    back with the history frozen."""
    answer = settings_cut(b, index, command(tap=1), second_reset)
    tap = b.sim.compute.coef_reg[0]
    assert tap == (CUT_TAP if answer[2] == 0 else PASS_TAP), 'B answered OKAY and did nothing'

    configure(b, control | ctrl(freeze=1))
    b.read(ADDR_HIST_PTR)
    b.flush()
    pointer = b.sim.compute.hist_ptr
    snapshot = transfer_count(b)
    b.read(history_addr((pointer - 1) % 64, 0))
    b.write(ADDR_CTRL, control)
    b.flush()
    assert b.sim.master.records[snapshot][1] & 0xFFF == tap
    return answer, tap


def capture_word(b, word, slot):
    value = b.sim.compute.cap_ram[word >> 8][word & 0xFF]
    return (value >> (32 * slot)) & 0xFFFFFFFF


def read_cut(b, index, first, second, gap):
    """Capture window read R1 whose acknowledge the reset cuts, and R2 of another
    word behind it after gap idle edges, read again right after its answer."""
    now = b.flush()
    probe = b.probe()
    known = len(probe.sim.compute.memory_acknowledges)
    probe.read(capture_addr(*first))
    probe.flush()
    flop, edges = cut_edges(probe.sim.compute.memory_acknowledges[known][0])
    b.reset_clk(edges[index] - TOP_RESET_DELAY, 2)

    records = transfer_count(b)
    b.read(capture_addr(*first))
    if gap:
        b.idle_apb(gap)
    b.read(capture_addr(*second))
    b.read(capture_addr(*second))
    b.flush_to(b.edge + 60)
    assert flop == now + 3
    own, other = capture_word(b, *first), capture_word(b, *second)
    assert own != other
    answers = b.sim.master.records[records:records + 3]
    assert answers[0][1:] == (own, 0)
    assert answers[1][1:] in ((other, 0), (0, 1)), 'R2 returned another word'
    assert answers[2][1:] == (other, 0)
    return answers[1][2]


def run_handshake():
    """A compute reset that cuts the settings acknowledge of one COMMAND with the
    next right behind it, with one reset and with two, and the same cut on a
    capture window read."""
    b = Builder()
    stream = qam_stream(1101)
    start(b)
    control = ctrl(qam16=1, mu=2)
    b.write(tap_addr(0, 0), CUT_TAP)
    configure(b, control, freq_init=1906, interval=4, freq=1, capture=1)
    b.flush()
    b.traffic = Traffic(stream)
    b.flush_to(b.edge + 620)
    assert b.sim.compute.cap_done
    figures = {'tap_refused': 0, 'read_refused': 0}

    # one reset, B a tap and frequency load
    for index in range(CUT_ROUNDS):
        settings_cut(b, index, command(tap=1, freq=1))

    # Two resets, B a tap load alone. With the second reset fixed at P0 + 6, B
    # can still be waiting behind the repeated transfer when the loaded flag
    # clears, and is then refused. The next round's COMMAND A applies the
    # unfrozen CTRL.
    for index in range(CUT_ROUNDS):
        answer, tap = tap_round(b, control, index, 'fixed')
        figures['tap_refused'] += answer[2]

    assert b.flush() < ALIGNED_EDGE - QUIET_EDGES
    align_apb(b, ALIGNED_EDGE + QUIET_EDGES)
    for index in range(CUT_ROUNDS):
        answer, tap = tap_round(b, control, index, 'own')
        assert answer[2] == 0 and tap == CUT_TAP

    # window reads
    for gap in (0, 1):
        for index in range(CUT_ROUNDS // 2, CUT_ROUNDS):
            first = ((37 * index + 11) % 512, index % 4)
            second = ((first[0] + 275) % 512, (index + 1) % 4)
            figures['read_refused'] += read_cut(b, index, first, second, gap)

    b.read(ADDR_STATUS)
    b.flush()
    assert b.sim.apb_edge < ALIGNED_EDGE + 909 - QUIET_EDGES
    b.finish()
    return save('handshake', b), figures


# A HIST_PTR read whose acknowledge both APB synchronizer flops have taken, cut
# by a compute reset with rst_n low from 150 ps before clk edge c1 for two
# periods and 100 ps: the top's logic is in reset at c1 + 4 and c1 + 5, and an
# answered read that the clk side took up again would load the data register
# at c1 + 10. POINTER_SHIFTS place c1 + 10 relative to the first clk edge after
# P3, the edge at which the read completes (-1: the last edge before it).
POINTER_SHIFTS = (-2, -1, 0, 1)


def pointer_value(compute):
    return (compute.hist_seq << 16) | compute.hist_ptr


def refreeze(b, control):
    """Snapshots for a while, then the history frozen again with a new pointer."""
    configure(b, control)
    b.flush_to(b.edge + 150)
    configure(b, control | ctrl(freeze=1))
    b.read(ADDR_STATUS)
    b.flush()
    compute = b.sim.compute
    assert compute.hist_frozen and compute.hist_ptr != 0
    return pointer_value(compute)


def pointer_cut(b, control, shift=None, cut_before_ack=None):
    """HIST_PTR read cut by a compute reset: c1 + 10 at shift from the first clk
    edge after P3, or the top's logic in reset from cut_before_ack edges before
    the acknowledge would rise. Returns the read's record."""
    before = refreeze(b, control)
    now = b.flush()
    probe = b.probe()
    known = len(probe.sim.compute.memory_acknowledges)
    probe.read(ADDR_HIST_PTR)
    probe.flush()
    rise = probe.sim.compute.memory_acknowledges[known][0]
    flop = apb_edge_after(clk_time(rise))
    complete = flop + 2
    if cut_before_ack is None:
        c1 = clk_edge_after(complete) + shift - 10
        assert clk_time(c1 + TOP_RESET_DELAY) > apb_time(flop + 1), 'cut before both flops took it'
    else:
        c1 = rise - cut_before_ack - TOP_RESET_DELAY
    b.reset_clk(c1, 2)

    first = transfer_count(b)
    reads = len(b.sim.apb.read_samples)
    b.read(ADDR_HIST_PTR)
    b.flush_to(b.edge + 200)
    answer = b.sim.master.records[first]
    samples = b.sim.apb.read_samples[reads]
    assert answer[2] == 0 and answer[1] == samples[-1][1]
    assert all(data == answer[1] for _, data in samples), \
        'read data changed between the first sample of the acknowledge and the completion'
    if cut_before_ack is None:
        assert flop == now + 3
        assert answer[0] == complete + 1 and answer[1] == before, 'the answered read was not kept'
    else:
        assert answer[1] != before, 'the restarted read returned the word from before the reset'
    return answer


def run_pointer_cut():
    """HIST_PTR reads whose acknowledge a compute reset cuts after both APB
    synchronizer flops took it, with the clk edge at which a restarted read would
    load the data register on either side of the completing edge, and reads cut
    before their acknowledge rose."""
    b = Builder()
    stream = qam_stream(1201)
    start(b)
    control = ctrl(qam16=1, mu=2)
    configure(b, control, interval=3)
    b.flush()
    b.traffic = Traffic(stream)
    b.flush_to(b.edge + 100)
    for shift in POINTER_SHIFTS:
        pointer_cut(b, control, shift=shift)
    for early in (0, 1):
        pointer_cut(b, control, cut_before_ack=early)
    b.read(ADDR_STATUS)
    b.finish()
    return save('pointer_cut', b), {'reads': len(POINTER_SHIFTS) + 2}


# Five taps: taps 0 to 3 fill a history word's coefficient field and tap 4 goes
# into a second word. Small values beside the unit tap keep the loop settled.
FIVE_TAPS = {(0, 0): 0x400, (0, 2): 7, (0, 3): 9, (1, 1): -5, (2, 0): 3, (3, 3): -2,
             (4, 0): 11, (4, 1): -6, (4, 2): 4, (4, 3): -13}


def tap_field(taps):
    """Coefficients in the layout of tap_coef, written out from the specification:
    part p of tap k in bits 48k+12p+11 to 48k+12p."""
    word = 0
    for (tap, part), value in taps.items():
        word |= (value & 0xFFF) << (48 * tap + 12 * part)
    return word


def transfer(b, addr):
    """Reads addr and returns the index of its record in the master's list."""
    index = transfer_count(b)
    b.read(addr)
    return index


def read_words(b, words):
    """Reads every slot of the history words given; returns their record indices."""
    return {(word % HISTORY_WORDS, slot): transfer(b, history_addr(word % HISTORY_WORDS, slot))
            for word in words for slot in range(8)}


def word_value(b, indices, word):
    value = 0
    for slot in range(8):
        edge, data, err = b.sim.master.records[indices[(word % HISTORY_WORDS, slot)]]
        assert err == 0, 'history word %d slot %d was refused' % (word, slot)
        value |= data << (32 * slot)
    return value


def snapshot_edges(b, first, last):
    return [edge for name, edge in b.sim.compute.events
            if name == 'snapshot' and first <= edge <= last]


def run_history_five():
    """Five taps: snapshots of two words at N = 1 with traffic at full rate, the
    ring wrapped, reads refused while not frozen, freeze and reads of both words,
    then adaptation with bubbles at N = 3, a second freeze, and N = 0."""
    assert TAPS == 5 and SNAPSHOT_WORDS == 2 and COEF_FIELD_W == 192
    b = Builder()
    stream = qpsk_stream(1301)
    rng = np.random.default_rng(1302)
    start(b)
    configure(b, ctrl(loop=1, kp=KP, ki=KI), freq_init=1700, taps=FIVE_TAPS, interval=1,
              tap=1, freq=1)
    id_read = transfer(b, ADDR_ID)
    b.flush()
    loaded = tap_field(FIVE_TAPS)
    first = b.edge
    b.traffic = Traffic(stream)

    refused = transfer(b, history_addr(0, 0))
    b.read(ADDR_HIST_PTR)
    b.flush_to(b.edge + 150)

    # At N = 1 with a valid vector at every edge, the edge after each trigger
    # issues the second word and drops its own trigger.
    edges = snapshot_edges(b, first, b.edge)
    assert len(edges) > 40 and all(later - earlier == 2 for earlier, later in zip(edges, edges[1:])), \
        'snapshots at N = 1 are not two valid vectors apart'

    configure(b, ctrl(loop=1, kp=KP, ki=KI, freeze=1))
    status = transfer(b, ADDR_STATUS)
    pointer = transfer(b, ADDR_HIST_PTR)
    b.flush()
    ptr = b.sim.compute.hist_ptr
    seq = b.sim.compute.hist_seq
    assert seq > HISTORY_WORDS // 2, 'the ring of 32 snapshots has not wrapped'
    newest = read_words(b, (ptr - 2, ptr - 1))
    oldest = read_words(b, (ptr, ptr + 1))
    b.read(history_addr(0, 7))
    b.read(history_addr(63, 1))
    b.idle_apb(1)
    b.flush()

    records = b.sim.master.records
    assert records[id_read][1] == ID_VALUE == 0x49510005
    assert records[refused][2] == 1, 'a history read while not frozen was not refused'
    assert records[status][1] & 8, 'frozen status not set'
    assert records[pointer][1] == (seq << 16) | ptr and ptr == (2 * seq) % HISTORY_WORDS, \
        'the pointer does not advance by two a snapshot'
    for indices, base, number in ((newest, ptr - 2, seq - 1),
                                  (oldest, ptr, seq - HISTORY_WORDS // 2)):
        first_word = word_value(b, indices, base)
        second_word = word_value(b, indices, base + 1)
        assert first_word & ((1 << 192) - 1) == loaded & ((1 << 192) - 1), 'taps 0 to 3'
        assert first_word >> 240 == number & 0xFFFF, 'sequence number'
        assert second_word == loaded >> 192, 'the second word is not tap 4 with the rest zero'
        assert second_word != 0

    # adaptation with bubbles and a longer interval
    b.write(ADDR_HIST_INTERVAL, 3)
    configure(b, ctrl(adapt=1, mu=0, loop=1, kp=KP, ki=KI))
    b.flush()
    b.traffic = Traffic(stream, lambda n: (n * 40503) % 5 != 0, rng)
    b.read(ADDR_STATUS)
    b.read(ADDR_HIST_PTR)
    b.flush_to(b.edge + 300)
    configure(b, ctrl(adapt=1, mu=0, loop=1, kp=KP, ki=KI, freeze=1))
    status = transfer(b, ADDR_STATUS)
    pointer = transfer(b, ADDR_HIST_PTR)
    b.flush()
    ptr = b.sim.compute.hist_ptr
    seq = b.sim.compute.hist_seq
    newest = read_words(b, (ptr - 2, ptr - 1, ptr - 4, ptr - 3))
    b.idle_apb(1)
    b.flush()
    assert records[status][1] & 8, 'frozen status not set'
    assert records[pointer][1] == (seq << 16) | ptr and ptr == (2 * seq) % HISTORY_WORDS
    for base in (ptr - 2, ptr - 4):
        second_word = word_value(b, newest, base + 1)
        assert second_word >> 48 == 0, 'the second word holds more than tap 4'
    assert word_value(b, newest, ptr - 1) != loaded >> 192, 'tap 4 did not adapt'

    # interval 0 stops snapshots without the freeze bit
    b.write(ADDR_HIST_INTERVAL, 0)
    configure(b, ctrl(adapt=1, mu=0, loop=1, kp=KP, ki=KI))
    b.read(ADDR_HIST_PTR)
    b.flush_to(b.edge + 150)
    configure(b, ctrl(adapt=1, mu=0, loop=1, kp=KP, ki=KI, freeze=1))
    b.read(ADDR_STATUS)
    pointer = transfer(b, ADDR_HIST_PTR)
    b.read(history_addr(ptr - 1, 0))
    b.finish()
    assert len(records) == transfer_count(b)
    assert records[pointer][1] == (seq << 16) | ptr, 'a snapshot was taken at N = 0'
    return save('history', b), {'snapshots': b.sim.compute.hist_seq}


RUNS_FIVE = {
    'history': run_history_five,
}

RUNS = {
    'workload': run_workload,
    'qpsk': run_qpsk,
    'bubbles': run_bubbles,
    'resets': run_resets,
    'first_access': run_first_access,
    'apb': run_apb,
    'capture': run_capture,
    'history': run_history,
    'tracking': run_tracking,
    'tx': run_tx,
    'handshake': run_handshake,
    'pointer_cut': run_pointer_cut,
}


def main():
    global CASES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='*', help='runs to write (default: all)')
    parser.add_argument('--out', help='folder to write the runs into (default: %s)' % CASES)
    args = parser.parse_args()
    if args.out:
        CASES = args.out
    total = 0
    runs = RUNS if TAPS == 3 else RUNS_FIVE if TAPS == 5 else {}
    if not runs:
        parser.error('there are no runs at TAPS = %d' % TAPS)
    for name in args.runs or list(runs):
        began = time.time()
        edges, figures = runs[name]()
        total += edges
        text = ' '.join('%s=%s' % item for item in figures.items())
        print('%-12s %6d clk edges  %5.1f s  %s' % (name, edges, time.time() - began, text))
    print('total %d clk edges' % total)


if __name__ == '__main__':
    sys.exit(main())
