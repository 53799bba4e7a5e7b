#!/usr/bin/env python3
"""Hand-worked checks of the model against the specification."""

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from iqc_model import (ADDR_CAPTURE, ADDR_COMMAND, ADDR_CTRL, ADDR_FREQ_INIT, ADDR_HIST_PTR, ADDR_ID,
                       ADDR_STATUS, ADDR_TAP_INIT, ID_VALUE, SINE_TABLE, ApbDomain,
                       ComputeDomain, Settings, Simulation, derotate, fir_sums,
                       output_round, pack_adc, sat, sine_cosine, slicer, phase_error,
                       gradient_terms, ctrl_fields)


FIRST = 300


def run_top(ops, vectors, first_valid=FIRST, edges=FIRST + 100):
    """Both resets, then the given vectors on consecutive edges from first_valid."""
    lines = []
    for k in range(edges):
        index = k - first_valid
        if 0 <= index < len(vectors):
            lines.append((1, 1, pack_adc(vectors[index]), vectors[index], 0))
        else:
            lines.append((0 if k < 40 else 1, 0, 0, [(0, 0)] * 8, 0))
    sim = Simulation(lambda k: lines[k], [(5, 3, 0)] + ops + [(0, 0, 0)])
    assert sim.run(edges)
    return sim


def eq_lanes(expect_line):
    data = expect_line[4]
    lanes = []
    for j in range(8):
        word = (data >> (20 * j)) & 0xFFFFF
        lanes.append((sat_signed(word >> 10), sat_signed(word & 0x3FF)))
    return lanes


def sat_signed(value):
    return value - 1024 if value & 0x200 else value


def test_table():
    # floor(1023 sin(pi/2 * 0.5/256) + 0.5) = floor(3.64) = 3
    assert SINE_TABLE[0] == 3
    assert SINE_TABLE[255] == 1023
    assert SINE_TABLE[128] == 726
    assert sine_cosine(0) == (3, 1023)
    assert sine_cosine(256) == (1023, -3)
    assert sine_cosine(512) == (-3, -1023)
    assert sine_cosine(768) == (-1023, 3)


def test_derotation():
    # r = 100 - 50j at p = 0: yI = (102300 - 150 + 256) >> 9 = 200,
    # yQ = (-51150 - 300 + 256) >> 9 = -100
    assert derotate(100, -50, 0)[:2] == (200, -100)

    # r = 100 at p = 256 (90.18 degrees): y = (-44 >> 9, -102044 >> 9) = (-1, -200)
    assert derotate(100, 0, 256) == (-1, -200, -1, -200)

    # the image, z = conj(r) e^(-j theta), for r = 127 + 127j at p = 0:
    # yI = 130558 >> 9 = 254, zQ = -130046 >> 9 = -254
    assert derotate(127, 127, 0) == (254, 253, 253, -254)


def test_saturating_output():
    # a0 = c0 = 2047 on the pair above: sumI = 2047 * (254 + 253) = 1037829,
    # (1037829 + 512) >> 10 = 1014 saturates to 511; sumQ = 2047 * (253 - 254)
    pairs = [derotate(127, 127, 0)] + [(0, 0, 0, 0)] * 3
    coef = [2047, 0, 2047, 0] + [0] * 12
    sum_i, sum_q = fir_sums(pairs, coef)
    assert (sum_i, sum_q) == (1037829, -2047)
    assert (output_round(sum_i), output_round(sum_q)) == (511, -2)
    assert output_round(-1037829) == -512
    assert sat(600, 10) == 511


def test_slicer_and_gradient():
    # 16-QAM: o = (150, -20) decides (192, -64), e = (-42, 44)
    error = slicer(150, -20, 1)
    assert error == (-42, 44, 1, -1)
    # perr = qI eQ - qQ eI = 44 - 42 = 2
    assert phase_error(error) == 2
    # QPSK: o = (-5, 130) decides (-128, 128)
    assert slicer(-5, 130, 0) == (123, 2, -1, 1)
    # csgn(e) = -1 + j: lin_re = -yI + yQ, lin_im = yI + yQ
    terms = gradient_terms(error, [(10, 3, -4, 7)])
    assert terms == [-7, 13, 11, 3]


def test_pass_through_top():
    # reset taps pass-through, F = 0, so lane j of the first vector leaves as its
    # own derotated sample at p = 0, 11 edges after it enters the ADC register
    vector = [(100, -50), (-128, 127), (5, 0), (0, 0), (127, 127), (-1, -1), (64, -64), (3, 9)]
    sim = run_top([], [vector])
    expect = sim.expect
    out = FIRST + 12
    assert expect[out - 1][3] == 0
    assert expect[out][3] == 1 and expect[out + 1][3] == 0
    assert eq_lanes(expect[out]) == [derotate(i, q, 0)[:2] for i, q in vector]
    assert eq_lanes(expect[out + 1]) == eq_lanes(expect[out])


def test_known_phase_top():
    # F = 2^22 is a quarter turn a sample, so lane j meets p = 256 j mod 1024.
    # COMMAND waits for the loaded flag, which the repeated transfer sets.
    ops = [(1, ADDR_FREQ_INIT, 1 << 22), (3, 10, 0), (1, ADDR_COMMAND, 0x5)]
    vector = [(100, 0)] * 8
    sim = run_top(ops, [vector])
    lanes = eq_lanes(sim.expect[FIRST + 12])
    assert lanes == [(200, -1), (-1, -200), (-200, 1), (1, 200)] * 2


def test_saturation_top():
    ops = [(1, ADDR_TAP_INIT, 0x7FF), (1, ADDR_TAP_INIT + 8, 0x7FF), (3, 10, 0),
           (1, ADDR_COMMAND, 0x3)]
    vector = [(127, 127)] + [(0, 0)] * 7
    sim = run_top(ops, [vector])
    assert eq_lanes(sim.expect[FIRST + 12])[0] == (511, -2)


def test_power_on_handshake():
    # op 5 holds apb_presetn low at edges 1 to 3, so the APB logic is in reset at
    # edges 3 to 5 and the repeated transfer starts at edge 8 (83.75 ns). The clk
    # synchronizer sees it at edges 92 and 93, the copies load at 94, the
    # acknowledge sets at 96 and reaches the APB side at edges 9 and 10, so the
    # request drops at 11. The clk side sees that at 125 and 126 and clears the
    # acknowledge at 127.
    sim = run_top([(2, ADDR_STATUS, 0), (2, ADDR_STATUS, 0), (2, ADDR_ID, 0),
                   (1, ADDR_CTRL, 0x1), (1, ADDR_COMMAND, 0x1)], [], edges=600)
    compute = [event for event in sim.compute.events
               if event[0] in ('apply', 'ack', 'ack_clear')]
    assert compute[:3] == [('apply', 94), ('ack', 96), ('ack_clear', 127)]
    assert sim.apb.events[:2] == [('auto_req', 8), ('req_clear', 11)]

    # STATUS at edge 6 still reads 0, at edge 9 the transfer is busy (bit 4) and
    # loaded is not yet through its synchronizer. A plain access takes 3 edges.
    records = sim.master.records
    assert records[0] == (7, 0, 0)
    assert records[1] == (10, 0x10, 0)
    assert records[2] == (13, ID_VALUE, 0)
    assert records[3] == (16, 0, 0)

    # COMMAND decided at edge 18 sets the request. The clk side copies at edge 204
    # and acknowledges at 206, the slave sees the acknowledge at edge 21 and sets
    # apb_pready, and the master samples it at 22.
    assert sim.apb.events[2] == ('req', 18)
    assert ('apply', 204) in sim.compute.events and ('ack', 206) in sim.compute.events
    assert records[4] == (22, 0, 0)


def apb_edges(apb, first, last, bus, acknowledges, memory=(0, 0), read_data=0):
    """Steps the APB domain alone over edges first to last with the given bus and
    acknowledge lines, loaded set and the capture idle."""
    for edge in range(first, last + 1):
        apb.step(bus, (acknowledges, 1, 0, 0, 0, memory, read_data), edge)


def test_tag_rule_settings():
    # The APB logic leaves reset at edge 2 and sees loaded at edge 4, where the
    # COMMAND write raises the request with tag 1.
    apb = ApbDomain()
    idle = (1, 0, 0, 0, 0, 0)
    write = (1, 1, 1, 1, ADDR_COMMAND, 0x1)
    apb_edges(apb, 0, 3, idle, (0, 0))
    apb_edges(apb, 4, 4, write, (0, 0))
    assert apb.requests == [(4, 1)]

    # A repeated acknowledge of the last transfer arrives on line 0 at edges 5
    # to 7. Line 0 is seen at edge 7 and completes nothing.
    apb_edges(apb, 5, 7, write, (1, 0))
    assert apb.req and not apb.pready

    # Its own line 1 rises before edge 8, so it is seen at edge 10, where the
    # request drops and apb_pready sets.
    apb_edges(apb, 8, 9, write, (0, 1))
    assert apb.req and not apb.pready
    apb_edges(apb, 10, 10, write, (0, 1))
    assert not apb.req and apb.pready and apb.events[-1] == ('req_clear', 10)

    # Line 1 clears before edge 11 and is seen clear at edge 13, so the next
    # COMMAND, in its access phase from edge 12, starts at 13 with tag 0.
    apb_edges(apb, 11, 11, (1, 1, 0, 1, ADDR_COMMAND, 0x1), (0, 0))
    apb_edges(apb, 12, 12, write, (0, 0))
    assert apb.requests == [(4, 1)]
    apb_edges(apb, 13, 13, write, (0, 0))
    assert apb.requests == [(4, 1), (13, 0)]


def test_tag_rule_memory():
    # A capture window read waits while either memory line is seen set: line 0
    # is set before edges 2 and 3 and seen clear again at edge 6, where the
    # read starts with tag 1.
    apb = ApbDomain()
    idle = (1, 0, 0, 0, 0, 0)
    read = (1, 1, 1, 0, ADDR_CAPTURE + 16 * 5 + 4, 0)
    apb_edges(apb, 0, 1, idle, (0, 0))
    apb_edges(apb, 2, 3, idle, (0, 0), memory=(1, 0))
    apb_edges(apb, 4, 5, read, (0, 0))
    assert not apb.mreq
    apb_edges(apb, 6, 6, read, (0, 0))
    assert apb.mreq and apb.mtag == 1 and apb.events[-1] == ('mem_req', 6)

    # Line 0 again (the line of the read before) does not complete it. Line 1 from edge 9 is seen at edge 11 and returns the held word.
    apb_edges(apb, 7, 8, read, (0, 0), memory=(1, 0), read_data=0xDEAD)
    apb_edges(apb, 9, 10, read, (0, 0), memory=(0, 1), read_data=0x1234)
    assert apb.mreq and not apb.pready
    apb_edges(apb, 11, 11, read, (0, 0), memory=(0, 1), read_data=0x1234)
    assert not apb.mreq and apb.pready and apb.prdata == 0x1234


def test_tag_rule_compute():
    # rst_n low on lines 0 to 5 keeps the top's logic in reset to edge 9. The
    # request with tag 1 is up from edge 12, the synchronizer shows it at 14,
    # where the copies load, and line 1 rises at 16.
    compute = ComputeDomain()
    settings = Settings()

    def edges(first, last, rst_n, req):
        for k in range(first, last + 1):
            compute.step((rst_n, 0, 0, [(0, 0)] * 8, 0), (req, 1, 0, settings, 0, 0, 0))

    edges(0, 5, 0, 0)
    edges(6, 11, 1, 0)
    assert [edge for name, edge in compute.events if name == 'top_reset'][-1] == 9
    edges(12, 16, 1, 1)
    assert ('apply', 14) in compute.events and compute.acknowledges == [(16, 1)]
    assert compute.ack == (0, 1)

    # A reset with the request still up: rst_n low on lines 20 and 21 puts the
    # logic in reset at edges 24 and 25 and clears the line. The request is
    # accepted again at 28 and answered on line 1 again at 30.
    edges(17, 19, 1, 1)
    edges(20, 21, 0, 1)
    edges(22, 25, 1, 1)
    assert compute.ack == (0, 0)
    edges(26, 30, 1, 1)
    assert ('apply', 28) in compute.events and compute.acknowledges == [(16, 1), (30, 1)]

    # The request drops before edge 31, the synchronizer shows it at 33, and the
    # line clears there.
    edges(31, 33, 1, 0)
    assert compute.ack == (0, 0) and compute.events[-1] == ('ack_clear', 33)


def test_memory_ack_kept_compute():
    # rst_n low on lines 0 to 5 keeps the top's logic in reset to edge 9. A
    # HIST_PTR read with tag 1 is up from edge 12, the synchronizer shows it at
    # 14, and line 1 rises at 16 with the pointer and sequence number.
    compute = ComputeDomain()
    settings = Settings()

    def edges(first, last, rst_n, mreq, mtag=1):
        for k in range(first, last + 1):
            compute.step((rst_n, 0, 0, [(0, 0)] * 8, 0),
                         (0, 0, 0, settings, mreq, mtag, ADDR_HIST_PTR))

    edges(0, 5, 0, 0)
    edges(6, 11, 1, 0)
    compute.hist_ptr, compute.hist_seq = 5, 2
    edges(12, 16, 1, 1)
    assert compute.memory_acknowledges == [(16, 1)] and compute.read_data == 0x20005

    # A reset with the read answered: the logic is in reset at edges 24 and 25,
    # which clear the pointer, and line 1 stays set with the word from before.
    # The read is not taken up again.
    edges(17, 19, 1, 1)
    edges(20, 21, 0, 1)
    edges(22, 30, 1, 1)
    assert compute.mack == (0, 1) and compute.hist_ptr == 0
    assert compute.memory_acknowledges == [(16, 1)] and compute.read_data == 0x20005
    assert [edge for name, edge in compute.events if name == 'mem_start'] == [14]

    # The request drops before edge 31 and the synchronizer shows it at 33,
    # where the line clears.
    edges(31, 33, 1, 0)
    assert compute.mack == (0, 0)

    # A read with tag 0 is up from edge 40 and taken at 42, and the logic is in
    # reset at 44, the edge that would raise line 0: the read is taken again
    # at 46 and answered at 48 with the pointer after the reset.
    edges(34, 39, 1, 0, 0)
    edges(40, 41, 0, 1, 0)
    edges(42, 48, 1, 1, 0)
    assert [edge for name, edge in compute.events if name == 'mem_start'] == [14, 42, 46]
    assert compute.memory_acknowledges == [(16, 1), (48, 0)] and compute.mack == (1, 0)
    assert compute.read_data == 0


def test_history_five_taps():
    # The checks of five_tap_history run in a model built at TAPS = 5.
    result = subprocess.run([sys.executable, os.path.abspath(__file__), 'five'],
                            env=dict(os.environ, IQC_TAPS='5'), capture_output=True, text=True)
    assert result.returncode == 0, (result.stdout + result.stderr).strip()


def five_tap_history():
    """At TAPS = 5 a snapshot takes two words: taps 0 to 3, F, P and the sequence
    number in the first, tap 4 in bits 47:0 of the second, the pointer steps by
    two, and a trigger at the edge that issues the second word is dropped."""
    from iqc_model import SNAPSHOT_WORDS, TAPS
    assert TAPS == 5 and SNAPSHOT_WORDS == 2
    # tap k part p = 16 k + p + 1, tap 4 part 3 negative
    coef = [16 * k + p + 1 for k in range(5) for p in range(4)]
    coef[19] = -3
    taps_low = sum((value & 0xFFF) << (12 * i) for i, value in enumerate(coef[:16]))
    tap_four = sum((value & 0xFFF) << (12 * p) for p, value in enumerate(coef[16:]))

    def domain(freeze_from):
        # rst_n low on lines 0 to 5 keeps the top's logic in reset to edge 9;
        # N = 1 and the coefficients are set before edge 12, and lines 12 to 19
        # carry valid vectors, which the ADC input register shows at 13 to 20.
        compute = ComputeDomain()
        settings = Settings()
        for k in range(40):
            if k == 12:
                compute.settings.hist_interval = 1
                compute.loaded = 1
                compute.acc = [value << 12 for value in coef]
            if k == freeze_from:
                compute.fields = ctrl_fields(8)
            valid = 1 if 12 <= k <= 19 else 0
            compute.step((0 if k <= 5 else 1, valid, 0, [(0, 0)] * 8, 0),
                         (0, 0, 0, settings, 0, 0, 0))
            if k >= 12:
                frozen.setdefault(freeze_from, []).append((k, compute.hist_frozen))
        return compute

    frozen = {}
    # Triggers at 13, 15, 17 and 19: the edges 14, 16, 18 and 20 issue second
    # words and drop their own triggers, and 21 writes the last second word.
    compute = domain(None)
    assert [edge for name, edge in compute.events if name == 'snapshot'] == [13, 15, 17, 19]
    assert compute.hist_ptr == 8 and compute.hist_seq == 4
    for number in range(4):
        first, second = compute.hist_ram[2 * number], compute.hist_ram[2 * number + 1]
        assert first & ((1 << 192) - 1) == taps_low and first >> 240 == number
        assert second == tap_four
    assert compute.hist_ram[8] is None

    # Freeze applied at edge 14, after the trigger at 13: 14 and 15 write the two
    # words, so frozen sets at 16, and no trigger follows.
    compute = domain(14)
    assert [edge for name, edge in compute.events if name == 'snapshot'] == [13]
    assert [k for k, value in frozen[14] if value] == list(range(16, 40))
    assert compute.hist_ram[1] == tap_four and compute.hist_ptr == 2


def slicer_error_rms(expect, first, last):
    levels = (-192, -64, 64, 192)
    total, count = 0, 0
    for line in expect[first:last]:
        if not (line[0] and line[3]):
            continue
        for in_phase, quadrature in eq_lanes(line):
            decision_i = min(levels, key=lambda level: abs(level - in_phase))
            decision_q = min(levels, key=lambda level: abs(level - quadrature))
            total += (in_phase - decision_i) ** 2 + (quadrature - decision_q) ** 2
            count += 1
    return (total / count) ** 0.5


def adapted_error(gain, skew_deg, step):
    """16-QAM with the carrier loop and adaptation on, from pass-through taps."""
    from gen_cases import KI, KP, configure, ctrl, start
    from stimulus import Builder, Receiver, Stream, Traffic
    builder = Builder()
    builder.tx_source = lambda n: 0
    start(builder)
    configure(builder, ctrl(qam16=1, adapt=1, loop=1, mu=2, kp=KP, ki=KI), freq_init=step,
              tap=1, freq=1)
    builder.flush()
    first = builder.edge
    receiver = Receiver(7, qam16=True, amplitude=0.8, gain=gain, skew_deg=skew_deg,
                        step=step, noise=1.5)
    builder.traffic = Traffic(Stream(receiver))
    builder.flush_to(first + 4000)
    builder.finish()
    return slicer_error_rms(builder.sim.expect, first + 3000, first + 4000)


def test_joint_compensation():
    # Receiver imbalance of 8% gain and 5 degrees with a carrier offset of 1 MHz
    # (1906 units a sample) or 5 MHz must adapt away to the floor of a clean
    # receiver. With the image taps on conj(y) the image turns at twice the
    # offset, and the taps lag it: 6.4 against 5.5 at 1 MHz, 14.7 at 5 MHz.
    for step in (1906, 9530):
        clean = adapted_error(1.0, 0.0, step)
        joint = adapted_error(1.08, 5.0, step)
        assert joint < 1.1 * clean, (step, joint, clean)


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith('test_') and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print('FAIL %s %s' % (name, error))
        else:
            print('ok   %s' % name)
    print('%d passed, %d failed' % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    if sys.argv[1:] == ['five']:
        five_tap_history()
        sys.exit(0)
    sys.exit(main())
