"""Receiver signals and the run builder used by gen_cases.py."""

import copy

import numpy as np

from iqc_model import CLK_FIRST_PS, CLK_PERIOD_PS, LANES, Simulation, apb_time, pack_adc

TURN = 1 << 24


class Receiver:
    """QPSK or 16-QAM symbols seen through receiver IQ imbalance and a carrier
    offset. Levels are set so that amplitude 1.0 lands on the slicer's decision
    levels once derotated."""

    def __init__(self, seed, qam16=True, amplitude=0.8, gain=1.08, skew_deg=5.0,
                 step=1906, phase=0.0, noise=1.5):
        self.rng = np.random.default_rng(seed)
        self.qam16 = qam16
        self.amplitude = amplitude
        self.gain = gain
        self.skew = np.deg2rad(skew_deg)
        self.step = step
        self.phase = phase
        self.noise = noise
        self.index = 0

    def vectors(self, count):
        n = count * LANES
        if self.qam16:
            levels = np.array([-3, -1, 1, 3]) * 32.0
            symbols = (levels[self.rng.integers(0, 4, n)]
                       + 1j * levels[self.rng.integers(0, 4, n)])
        else:
            levels = np.array([-1, 1]) * 64.0
            symbols = (levels[self.rng.integers(0, 2, n)]
                       + 1j * levels[self.rng.integers(0, 2, n)])
        symbols *= self.amplitude
        index = self.index + np.arange(n)
        self.index += n
        turns = self.phase + (index * self.step) / TURN
        carrier = symbols * np.exp(2j * np.pi * turns)

        # imbalance acts after the offset, as in the receiver's mixer
        in_phase = carrier.real
        quadrature = self.gain * (carrier.imag * np.cos(self.skew)
                                  - carrier.real * np.sin(self.skew))
        in_phase = in_phase + self.noise * self.rng.standard_normal(n)
        quadrature = quadrature + self.noise * self.rng.standard_normal(n)
        sample_i = np.clip(np.rint(in_phase), -128, 127).astype(int)
        sample_q = np.clip(np.rint(quadrature), -128, 127).astype(int)
        out = []
        for v in range(count):
            lanes = [(int(sample_i[v * LANES + j]), int(sample_q[v * LANES + j]))
                     for j in range(LANES)]
            out.append(lanes)
        return out


class Stream:
    """Valid vectors from a receiver, taken one at a time."""

    def __init__(self, receiver, chunk=256):
        self.receiver = receiver
        self.chunk = chunk
        self.buffer = []

    def next(self):
        if not self.buffer:
            self.buffer = self.receiver.vectors(self.chunk)
            self.buffer.reverse()
        return self.buffer.pop()


class Traffic:
    """adc_valid and adc_data for each clk.hex line. pattern(n) gives the valid
    bit of line n; bubbles carry junk data when junk is set, else hold the bus."""

    def __init__(self, stream, pattern=None, junk=None):
        self.stream = stream
        self.pattern = pattern
        self.junk = junk

    def __call__(self, n):
        if self.pattern is None or self.pattern(n):
            return 1, self.stream.next()
        if self.junk is not None:
            values = self.junk.integers(-128, 128, 2 * LANES)
            return 0, [(int(values[2 * j]), int(values[2 * j + 1])) for j in range(LANES)]
        return 0, None


class RandomBus:
    """tx_in words, random from a seed."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)

    def __call__(self, n):
        words = self.rng.integers(0, 1 << 43, 3)
        return (int(words[0]) | (int(words[1]) << 43) | (int(words[2]) << 86)) & ((1 << 129) - 1)


class Builder:
    """Builds one run. clk.hex lines come from the current traffic source as the
    simulation asks for them, and APB operations are appended as the run goes."""

    def __init__(self):
        self.lines = []
        self.ops = []
        self.rst_low = set()
        self.overrides = {}
        self.original = {}
        self.traffic = None
        self.tx_source = None
        self.sim = Simulation(self.line, self.ops)
        self.meta = {}

    # clk.hex lines
    def line(self, k):
        while len(self.lines) <= k:
            n = len(self.lines)
            if self.traffic is None:
                valid, lanes = 0, None
            else:
                valid, lanes = self.traffic(n)
            if n in self.overrides:
                self.original[n] = (valid, lanes)
                valid, lanes = self.overrides.pop(n)(valid, lanes)
            self.lines.append(self.make_line(n, valid, lanes))
        return self.lines[k]

    def make_line(self, n, valid, lanes):
        if lanes is None:
            if self.lines:
                data, lanes = self.lines[-1][2], self.lines[-1][3]
            else:
                data, lanes = 0, [(0, 0)] * LANES
        else:
            data = pack_adc(lanes)
        tx = self.tx_source(n) if self.tx_source else 0
        rst_n = 0 if n in self.rst_low else 1
        return (rst_n, valid, data, lanes, tx)

    def probe(self):
        """An independent copy to look ahead with."""
        # Lines and expected outputs are only ever appended, so the copy shares
        # the past ones and keeps the deep copy short in long runs.
        memo = {id(self.lines): list(self.lines), id(self.sim.expect): list(self.sim.expect)}
        return copy.deepcopy(self, memo)

    @property
    def edge(self):
        """Next clk edge that the simulation will process."""
        return self.sim.clk_edge

    def reset_clk(self, first, length=2):
        assert first >= len(self.lines), 'reset placed in the past'
        for k in range(first, first + length):
            self.rst_low.add(k)

    def override(self, k, function):
        assert k >= len(self.lines), 'vector placed in the past'
        self.overrides[k] = function

    # APB operations
    def op(self, code, arg=0, data=0):
        self.ops.append((code, arg, data))
        return self

    def write(self, addr, data):
        return self.op(1, addr, data)

    def read(self, addr):
        return self.op(2, addr)

    def idle_apb(self, edges):
        return self.op(3, edges)

    def wait_clk(self, k):
        return self.op(4, k)

    def apb_reset(self, edges):
        return self.op(5, edges)

    def flush(self):
        """Runs until every APB operation so far has ended."""
        assert not self.sim.run(10 ** 9)
        return self.sim.apb_edge

    def flush_to(self, k):
        """Runs until the first apb_pclk edge after clk edge k."""
        self.wait_clk(k)
        return self.flush()

    def finish(self, tail=20):
        """Closes the APB list, lets the master take op 0 and runs tail more edges."""
        m = self.flush()
        self.op(0)
        first_after = (apb_time(m) - CLK_FIRST_PS) // CLK_PERIOD_PS + 1
        end = max(self.sim.clk_edge, first_after) + tail
        assert self.sim.run(end)
        del self.lines[end:]
        return end

    def replay(self, restore):
        """Expected outputs with the original vectors back at the edges in restore."""
        lines = list(self.lines)
        for k in restore:
            valid, lanes = self.original[k]
            lines[k] = self.make_line_at(lines[k], valid, lanes)
        sim = Simulation(lambda k: lines[k], self.ops)
        assert sim.run(len(lines))
        return sim.expect

    @staticmethod
    def make_line_at(line, valid, lanes):
        return (line[0], valid, pack_adc(lanes), lanes, line[4])
