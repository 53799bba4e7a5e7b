"""Cycle-accurate, bit-exact model of iqc_top.

The tap count is that of iqc_pkg, TAPS = 3, unless the environment variable
IQC_TAPS gives another value within the specification's range (3 to 5).

Both clock domains are stepped in time order at the bench's edge times. Each
domain computes its next state from its own registers and from a snapshot of
the other domain's crossing signals taken before the edge, so edges that fall
on the same time sample the values from before both.
"""

import math
import os

TAPS = int(os.environ.get('IQC_TAPS', '3'))
if not 3 <= TAPS <= 5:
    raise ValueError('IQC_TAPS is %d, outside 3 to 5' % TAPS)
LANES = 8
PARTS = 4 * TAPS
RING = TAPS - 1
MASK24 = (1 << 24) - 1

CLK_FIRST_PS = 1000
CLK_PERIOD_PS = 909
APB_FIRST_PS = 3750
APB_PERIOD_PS = 10000

CAPTURE_WORDS = 512
HISTORY_WORDS = 64

# history word: coefficient field, F, P and the sequence number; beyond four
# taps a snapshot takes a second word, which holds the taps that the field leaves
HISTORY_WORD_W = 256
HISTORY_WORD_MASK = (1 << HISTORY_WORD_W) - 1
COEF_FIELD_W = HISTORY_WORD_W - 2 * 24 - 16
SNAPSHOT_WORDS = 2 if 4 * 12 * TAPS > COEF_FIELD_W else 1

# APB register map
ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_HIST_INTERVAL = 0x0008
ADDR_FREQ_INIT = 0x000C
ADDR_COMMAND = 0x0010
ADDR_STATUS = 0x0014
ADDR_TAP_INIT = 0x0100
ADDR_CAPTURE = 0x4000
ADDR_HISTORY = 0x8000
ADDR_HIST_PTR = 0x8800

ID_VALUE = 0x49510000 + TAPS
CTRL_MASK = 0x777F
TAP_INIT_RESET = [0x400] + [0] * (PARTS - 1)

CMD_TAP_LOAD = 1
CMD_FREQ_LOAD = 2
CMD_CAPTURE = 4


def clk_time(k):
    return CLK_FIRST_PS + CLK_PERIOD_PS * k


def apb_time(m):
    return APB_FIRST_PS + APB_PERIOD_PS * m


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Quarter-wave table
def quarter_wave_table():
    table = []
    for i in range(256):
        value = math.floor(1023 * math.sin(math.pi / 2 * (i + 0.5) / 256) + 0.5)
        table.append(min(1023, value))
    return table


SINE_TABLE = quarter_wave_table()


def sine_cosine(phase):
    quadrant = phase >> 8
    index = phase & 0xFF
    rising = SINE_TABLE[index]
    falling = SINE_TABLE[255 - index]
    if quadrant == 0:
        return rising, falling
    if quadrant == 1:
        return falling, -rising
    if quadrant == 2:
        return -rising, -falling
    return -falling, rising


SINE_COSINE = [sine_cosine(p) for p in range(1024)]


# Datapath functions
def derotator_products(sample_i, sample_q, sine, cosine):
    return sample_i * cosine, sample_q * sine, sample_q * cosine, sample_i * sine


def derotator_round(products):
    ic, qs, qc, is_ = products
    return ((ic + qs + 256) >> 9, (qc - is_ + 256) >> 9,
            (ic - qs + 256) >> 9, (-qc - is_ + 256) >> 9)


def derotate(sample_i, sample_q, phase):
    sine, cosine = SINE_COSINE[phase]
    return derotator_round(derotator_products(sample_i, sample_q, sine, cosine))


def fir_sums(pairs, coef):
    """pairs[k] = (yI, yQ, zI, zQ) of tap k, coef[4k + p] = a, b, c, d of tap k."""
    sum_i = 0
    sum_q = 0
    for k in range(TAPS):
        yi, yq, zi, zq = pairs[k]
        a, b, c, d = coef[4 * k:4 * k + 4]
        sum_i += a * yi - b * yq + c * zi - d * zq
        sum_q += a * yq + b * yi + c * zq + d * zi
    return sum_i, sum_q


def output_round(total):
    return sat((total + 512) >> 10, 10)


def decision(value, qam16):
    if qam16:
        if value >= 128:
            return 192
        if value >= 0:
            return 64
        if value >= -128:
            return -64
        return -192
    return 128 if value >= 0 else -128


def slicer(out_i, out_q, qam16):
    error_i = out_i - decision(out_i, qam16)
    error_q = out_q - decision(out_q, qam16)
    return error_i, error_q, 1 if out_i >= 0 else -1, 1 if out_q >= 0 else -1


def phase_error(error):
    error_i, error_q, quad_i, quad_q = error
    return quad_i * error_q - quad_q * error_i


def gradient_terms(error, pairs):
    sign_i = -1 if error[0] < 0 else 1
    sign_q = -1 if error[1] < 0 else 1
    terms = []
    for yi, yq, zi, zq in pairs:
        terms.append(sign_i * yi + sign_q * yq)
        terms.append(sign_q * yi - sign_i * yq)
        terms.append(sign_i * zi + sign_q * zq)
        terms.append(sign_q * zi - sign_i * zq)
    return terms


def unpack_adc(data):
    lanes = []
    for j in range(LANES):
        word = (data >> (16 * j)) & 0xFFFF
        lanes.append((signed(word >> 8, 8), signed(word, 8)))
    return lanes


def pack_adc(lanes):
    data = 0
    for j, (sample_i, sample_q) in enumerate(lanes):
        data |= (((sample_i & 0xFF) << 8) | (sample_q & 0xFF)) << (16 * j)
    return data


def pack_eq(outputs):
    data = 0
    for j, (out_i, out_q) in enumerate(outputs):
        data |= (((out_i & 0x3FF) << 10) | (out_q & 0x3FF)) << (20 * j)
    return data


def snapshot_word(snapshot, second):
    """The word of a snapshot that a RAM write takes: the first, or the second of
    a long snapshot."""
    return (snapshot >> (HISTORY_WORD_W * second)) & HISTORY_WORD_MASK


def pack_coef(coef):
    word = 0
    for i, value in enumerate(coef):
        word |= (value & 0xFFF) << (12 * i)
    return word


def ctrl_fields(ctrl):
    return {
        'qam16': ctrl & 1,
        'adapt': (ctrl >> 1) & 1,
        'loop': (ctrl >> 2) & 1,
        'freeze': (ctrl >> 3) & 1,
        'mu': (ctrl >> 4) & 7,
        'kp': (ctrl >> 8) & 7,
        'ki': (ctrl >> 12) & 7,
    }


class Tile:
    """One lane. valid[c] is the valid of the tile cycle c register."""

    __slots__ = ('cfg_qam16', 'cfg_adapt', 'phase', 'coef', 'valid', 'grd_valid',
                 'grd_adapt', 'sample', 'sine_cosine', 'products', 'pair', 'taps',
                 'sum4', 'sum5', 'sum6', 'tap_delay', 'out', 'error', 'grd_perr',
                 'grd_terms')

    def __init__(self):
        self.cfg_qam16 = 0
        self.cfg_adapt = 0
        self.phase = 0
        self.coef = [0] * PARTS
        self.valid = [0] * 9
        self.grd_valid = 0
        self.grd_adapt = 0
        self.sample = (0, 0)
        self.sine_cosine = (0, 1023)
        self.products = (0, 0, 0, 0)
        self.pair = (0, 0, 0, 0)
        self.taps = [(0, 0, 0, 0)] * TAPS
        self.sum4 = (0, 0)
        self.sum5 = (0, 0)
        self.sum6 = (0, 0)
        self.tap_delay = [None] * 5
        self.out = (0, 0)
        self.error = (0, 0, 1, 1)
        self.grd_perr = 0
        self.grd_terms = [0] * PARTS


class Settings:
    """Field values of the settings registers, as the APB side holds them."""

    __slots__ = ('ctrl', 'hist_interval', 'freq_init', 'tap_init')

    def __init__(self):
        self.ctrl = 0
        self.hist_interval = 0
        self.freq_init = 0
        self.tap_init = list(TAP_INIT_RESET)

    def copy(self):
        other = Settings()
        other.ctrl = self.ctrl
        other.hist_interval = self.hist_interval
        other.freq_init = self.freq_init
        other.tap_init = list(self.tap_init)
        return other


class ComputeDomain:
    """Everything on clk: iqc_top less the APB register file, and the tiles."""

    def __init__(self):
        # reset synchronizer, distribution and tile pin registers
        self.reset_sync = [None, None]
        self.reset_dist = None
        self.reset_pin = None
        self.valid_known = False

        # settings handshake
        self.req_sync = [0, 0]
        self.tag = 0
        self.ack = (0, 0)
        self.acknowledges = []
        self.apply_state = 0
        self.command = 0
        self.loaded = 0
        self.settings = Settings()
        self.fields = ctrl_fields(0)

        # memory handshake
        self.mreq_sync = [0, 0]
        self.mem_tag = 0
        self.mack = (0, 0)
        self.memory_acknowledges = []
        self.mem_state = 0
        self.mem_target = None
        self.read_data = 0

        # feeders, top valid copies, ring
        self.adc_valid = 0
        self.adc_data = 0
        self.adc_lanes = [(0, 0)] * LANES
        self.feed1_valid = 0
        self.feed1_lanes = [(0, 0)] * LANES
        self.feed1_data = 0
        self.feed2_valid = 0
        self.feed2_lanes = [(0, 0)] * LANES
        self.top_valid = [0, 0, 0]
        self.ring = [(0, 0, 0, 0)] * RING
        self.ring_flag = 0

        # collectors
        self.eq_valid = 0
        self.eq_lanes = [None] * LANES

        # reduction
        self.pair_valid = 0
        self.pair_adapt = 0
        self.pair_terms = [[0] * PARTS for _ in range(4)]
        self.pair_perr = [0] * 4
        self.half_valid = 0
        self.half_adapt = 0
        self.half_terms = [[0] * PARTS for _ in range(2)]
        self.half_perr = [0] * 2
        self.red_valid = 0
        self.red_adapt = 0
        self.red_steps = [0] * PARTS
        self.red_integral = 0
        self.red_proportional = 0

        # accumulators, loop filter, NCO, broadcast registers
        self.acc = [value << 12 for value in TAP_INIT_RESET]
        self.freq = 0
        self.prop = 0
        self.increment = 0
        self.phase = 0
        self.coef_reg = list(TAP_INIT_RESET)
        self.lane_phase = [0] * LANES

        # capture
        self.cap_busy = 0
        self.cap_done = 0
        self.cap_count = 0
        self.cap_ce = 0
        self.cap_we = 0
        self.cap_addr = 0
        self.cap_ram = [[None] * 256, [None] * 256]
        self.cap_dout = [None, None]

        # history
        self.hist_count = 0
        self.hist_ptr = 0
        self.hist_seq = 0
        self.hist_frozen = 0
        self.snapshot = None
        self.hist_second = 0
        self.hist_ce = 0
        self.hist_we = 0
        self.hist_addr = 0
        self.hist_ram = [None] * HISTORY_WORDS
        self.hist_dout = None

        # TX pipeline
        self.tx_east = None
        self.tx_west = None

        self.tiles = [Tile() for _ in range(LANES)]
        self.edge = 0
        self.events = []

    # crossing signals seen by the APB domain
    def crossing(self):
        return (self.ack, self.loaded, self.cap_busy, self.cap_done, self.hist_frozen,
                self.mack, self.read_data)

    def outputs(self):
        known_data = all(lane is not None for lane in self.eq_lanes)
        data = pack_eq(self.eq_lanes) if known_data else 0
        known_tx = self.tx_west is not None
        return (int(self.valid_known), int(known_data), int(known_tx),
                self.eq_valid if self.valid_known else 0, data,
                self.tx_west if known_tx else 0)

    def step_tiles(self, tile_reset):
        tiles = self.tiles
        pairs = [tile.pair for tile in tiles]
        ring_out = self.ring if self.ring_flag else [(0, 0, 0, 0)] * RING
        qam16 = self.fields['qam16']
        adapt = self.fields['adapt']
        coef_bus = self.coef_reg
        feed_valid = self.feed2_valid
        feed_lanes = self.feed2_lanes

        for j, tile in enumerate(tiles):
            valid = tile.valid

            # cycle 9: gradient and phase error
            tile.grd_valid = valid[8]
            if valid[8]:
                tile.grd_perr = phase_error(tile.error)
            load_terms = valid[8] and tile.cfg_adapt
            if load_terms:
                tile.grd_terms = gradient_terms(tile.error, tile.tap_delay[4])
            tile.grd_adapt = 1 if load_terms else 0

            # cycle 8: slicer error, tap samples aligned to it
            if valid[7]:
                tile.error = slicer(tile.out[0], tile.out[1], tile.cfg_qam16)
            tile.tap_delay = [tile.taps] + tile.tap_delay[:4]
            valid[8] = valid[7]

            # cycle 7: round and saturate
            if valid[6]:
                tile.out = (output_round(tile.sum6[0]), output_round(tile.sum6[1]))
            valid[7] = valid[6]

            # cycles 4 to 6: products and full-precision sum
            tile.sum6 = tile.sum5
            valid[6] = valid[5]
            tile.sum5 = tile.sum4
            valid[5] = valid[4]
            if valid[3]:
                tile.sum4 = fir_sums(tile.taps, tile.coef)
            valid[4] = valid[3]

            # cycle 3: FIR sample registers
            if valid[2]:
                taps = [pairs[j]]
                for k in range(1, TAPS):
                    lane = j - k
                    taps.append(pairs[lane] if lane >= 0 else ring_out[-1 - lane])
                tile.taps = taps
            valid[3] = valid[2]

            # cycle 2: derotated pair
            if valid[1]:
                tile.pair = derotator_round(tile.products)
            valid[2] = valid[1]

            # cycle 1: derotator products
            if valid[0]:
                tile.products = derotator_products(tile.sample[0], tile.sample[1],
                                                   tile.sine_cosine[0], tile.sine_cosine[1])
            valid[1] = valid[0]

            # cycle 0: input, sine and cosine
            tile.sample = feed_lanes[j]
            valid[0] = feed_valid
            tile.sine_cosine = SINE_COSINE[tile.phase]

            # cycle -1: port registers
            tile.phase = self.lane_phase[j]
            tile.coef = coef_bus
            tile.cfg_qam16 = qam16
            tile.cfg_adapt = adapt

            if tile_reset:
                for c in range(9):
                    valid[c] = 0
                tile.grd_valid = 0
                tile.grd_adapt = 0


    def step(self, line, apb):
        """One clk edge. line = (rst_n, adc_valid, adc_data, adc_lanes, tx_in), and
        apb holds the APB domain's crossing signals from before the edge."""
        rst_n, adc_valid, adc_data, adc_lanes, tx_in = line
        apb_req, apb_tag, apb_command, apb_settings, apb_mreq, apb_mtag, apb_maddr = apb
        # the top's logic takes the same two stages as the tiles
        top_reset = self.reset_pin == 0
        tile_reset = self.reset_pin == 0
        fields = self.fields
        command = self.command
        edge = self.edge
        tiles = self.tiles

        # tile outputs from before the edge
        out_valid = [tile.valid[7] for tile in tiles]
        out_data = [tile.out for tile in tiles]
        grd_valid = int(all(tile.grd_valid for tile in tiles))
        grd_adapt = int(all(tile.grd_adapt for tile in tiles))
        grd_perr = [tile.grd_perr for tile in tiles]
        grd_terms = [tile.grd_terms for tile in tiles]
        ring_load = self.top_valid[2]
        ring_next = [tiles[LANES - 1 - m].pair for m in range(RING)]

        self.step_tiles(tile_reset)

        # TX pipeline
        self.tx_west = self.tx_east
        self.tx_east = tx_in

        # collectors and ring
        for j in range(LANES):
            if out_valid[j]:
                self.eq_lanes[j] = out_data[j]
        self.eq_valid = out_valid[0]
        if ring_load:
            self.ring = ring_next
            self.ring_flag = 1

        # memory read data, from the RAM outputs before the edge
        mreq_s = self.mreq_sync[1]
        mem_state = self.mem_state
        mem_start = mreq_s and not any(self.mack) and mem_state == 0 and not top_reset
        # a compute reset keeps a set acknowledge while the request stays up
        kept_mack = self.mack if mreq_s else (0, 0)
        if not mreq_s:
            self.mack = (0, 0)
        if mem_state == 1:
            self.mem_state = 2
        elif mem_state == 2:
            kind, word, slot = self.mem_target
            if kind == 'capture':
                word_value = self.cap_dout[word >> 8]
            elif kind == 'history':
                word_value = self.hist_dout
            else:
                word_value = (self.hist_seq << 16) | self.hist_ptr
            if word_value is None:
                self.read_data = None
            else:
                self.read_data = (word_value >> (32 * slot)) & 0xFFFFFFFF
            if not top_reset:
                self.mack = raised(self.mem_tag)
                self.memory_acknowledges.append((edge, self.mem_tag))
            self.mem_state = 0
        elif mem_start:
            self.mem_state = 1
            self.mem_target = decode_window(apb_maddr)
            self.mem_tag = apb_mtag
            self.events.append(('mem_start', edge))
        self.mreq_sync = [apb_mreq, self.mreq_sync[0]]

        # history RAM, snapshot trigger, frozen flag
        if self.hist_ce:
            self.hist_dout = self.hist_ram[self.hist_addr]
            if self.hist_we:
                self.hist_ram[self.hist_addr] = snapshot_word(self.snapshot, self.hist_second)
        write_pending = self.hist_ce and self.hist_we
        # a long snapshot's second word issues at the edge after its first, and a
        # trigger at that edge is dropped while the count goes on
        second_write = SNAPSHOT_WORDS == 2 and self.hist_we and not self.hist_second
        next_addr = (self.hist_addr + 1) % HISTORY_WORDS
        self.hist_ce = 0
        self.hist_we = 0
        freeze = fields['freeze']
        interval = self.settings.hist_interval
        if self.adc_valid and interval and not freeze:
            count = self.hist_count + 1
            if count >= interval and not second_write:
                coefs = pack_coef(self.coef_reg)
                first = ((coefs & ((1 << COEF_FIELD_W) - 1)) | (self.freq << 192)
                         | (self.phase << 216) | (self.hist_seq << 240))
                self.snapshot = first | ((coefs >> COEF_FIELD_W) << HISTORY_WORD_W)
                self.hist_ce = 1
                self.hist_we = 1
                self.hist_addr = self.hist_ptr
                self.hist_seq = (self.hist_seq + 1) & 0xFFFF
                self.hist_ptr = (self.hist_ptr + SNAPSHOT_WORDS) % HISTORY_WORDS
                self.hist_count = 0
                self.events.append(('snapshot', edge))
            else:
                self.hist_count = count & 0xFFFF
        if second_write:
            self.hist_ce = 1
            self.hist_we = 1
            self.hist_addr = next_addr
        self.hist_second = int(second_write)
        if not freeze:
            self.hist_frozen = 0
        elif not write_pending:
            self.hist_frozen = 1

        # capture RAMs and write commands
        if self.cap_ce:
            ram = self.cap_ram[self.cap_addr >> 8]
            index = self.cap_addr & 0xFF
            self.cap_dout[self.cap_addr >> 8] = ram[index]
            if self.cap_we:
                ram[index] = self.feed1_data
        self.cap_ce = 0
        self.cap_we = 0
        if command & CMD_CAPTURE:
            self.cap_busy = 1
            self.cap_done = 0
            self.cap_count = 0
            self.events.append(('capture_start', edge))
        elif self.cap_busy and self.adc_valid:
            self.cap_ce = 1
            self.cap_we = 1
            self.cap_addr = self.cap_count
            if self.cap_count == CAPTURE_WORDS - 1:
                self.cap_busy = 0
                self.cap_done = 1
                self.events.append(('capture_last', edge))
            self.cap_count = (self.cap_count + 1) % CAPTURE_WORDS

        # RAM inputs of a window read
        if mem_start:
            kind, word, slot = self.mem_target
            if kind == 'capture':
                self.cap_ce = 1
                self.cap_addr = word
            elif kind == 'history':
                self.hist_ce = 1
                self.hist_addr = word

        # coefficient and lane phase registers
        self.coef_reg = [value >> 12 for value in self.acc]
        phase = self.phase
        increment = self.increment
        self.lane_phase = [((phase + j * increment) & MASK24) >> 14 for j in range(LANES)]

        # tap accumulators
        if command & CMD_TAP_LOAD:
            self.acc = [signed(value, 12) << 12 for value in self.settings.tap_init]
        elif self.red_adapt:
            self.acc = [sat(acc - step, 24) for acc, step in zip(self.acc, self.red_steps)]

        # loop filter and NCO
        if command & CMD_FREQ_LOAD:
            self.freq = self.settings.freq_init
            self.prop = 0
        elif self.red_valid:
            if fields['loop']:
                self.freq = (self.freq + self.red_integral) & MASK24
                self.prop = self.red_proportional & MASK24
            else:
                self.prop = 0
        if self.adc_valid:
            self.phase = (phase + 8 * increment) & MASK24
        self.increment = (self.freq + self.prop) & MASK24

        # final, half and pair reduction
        self.red_valid = self.half_valid
        self.red_adapt = self.half_adapt
        # the final sums take the step shift and the loop gains as they register
        if self.half_valid:
            mu = fields['mu']
            self.red_steps = [sum(column) << mu for column in zip(*self.half_terms)]
            error = sum(self.half_perr)
            self.red_integral = ((error << fields['ki']) + 128) >> 8
            self.red_proportional = ((error << fields['kp']) + 4) >> 3
        self.half_valid = self.pair_valid
        self.half_adapt = self.pair_adapt
        if self.pair_valid:
            for h in range(2):
                first, second = 2 * h, 2 * h + 1
                self.half_perr[h] = self.pair_perr[first] + self.pair_perr[second]
                self.half_terms[h] = [x + y for x, y in zip(self.pair_terms[first], self.pair_terms[second])]
        self.pair_valid = grd_valid
        self.pair_adapt = grd_adapt
        if grd_valid:
            for p in range(4):
                q = LANES - 1 - p
                self.pair_perr[p] = grd_perr[p] + grd_perr[q]
                self.pair_terms[p] = [x + y for x, y in zip(grd_terms[p], grd_terms[q])]

        # feeders and ADC input register
        self.top_valid = [self.feed2_valid, self.top_valid[0], self.top_valid[1]]
        self.feed2_valid = self.feed1_valid
        self.feed2_lanes = self.feed1_lanes
        self.feed1_valid = self.adc_valid
        self.feed1_lanes = self.adc_lanes
        self.feed1_data = self.adc_data
        self.adc_valid = int(adc_valid and self.loaded)
        self.adc_data = adc_data
        self.adc_lanes = adc_lanes

        # settings handshake
        req_s = self.req_sync[1]
        apply_state = self.apply_state
        ack = self.ack
        if any(ack) and not req_s:
            self.ack = (0, 0)
            self.events.append(('ack_clear', edge))
        self.command = 0
        if apply_state == 1:
            self.apply_state = 2
        elif apply_state == 2:
            self.ack = raised(self.tag)
            self.acknowledges.append((edge, self.tag))
            self.apply_state = 0
            self.events.append(('ack', edge))
        elif req_s and not any(ack):
            self.tag = apb_tag
            self.settings = apb_settings.copy()
            self.fields = ctrl_fields(self.settings.ctrl)
            self.loaded = 1
            self.command = apb_command
            self.apply_state = 1
            self.events.append(('apply', edge))
        self.req_sync = [apb_req, self.req_sync[0]]

        # reset synchronizer and distribution
        self.reset_pin = self.reset_dist
        self.reset_dist = self.reset_sync[1]
        self.reset_sync = [rst_n, self.reset_sync[0]]

        if top_reset:
            self.apply_reset()
            self.mack = kept_mack
            self.events.append(('top_reset', edge))
        if tile_reset:
            self.events.append(('tile_reset', edge))
        self.edge = edge + 1

    def apply_reset(self):
        self.valid_known = True
        self.adc_valid = 0
        self.feed1_valid = 0
        self.feed2_valid = 0
        self.top_valid = [0, 0, 0]
        self.ring_flag = 0
        self.eq_valid = 0
        self.pair_valid = 0
        self.pair_adapt = 0
        self.half_valid = 0
        self.half_adapt = 0
        self.red_valid = 0
        self.red_adapt = 0
        self.acc = [value << 12 for value in TAP_INIT_RESET]
        self.freq = 0
        self.prop = 0
        self.increment = 0
        self.phase = 0
        self.settings = Settings()
        self.fields = ctrl_fields(0)
        self.loaded = 0
        self.command = 0
        self.apply_state = 0
        self.tag = 0
        self.ack = (0, 0)
        self.req_sync = [0, 0]
        self.mem_tag = 0
        self.mem_state = 0
        self.cap_busy = 0
        self.cap_done = 0
        self.cap_count = 0
        self.cap_ce = 0
        self.cap_we = 0
        self.hist_count = 0
        self.hist_ptr = 0
        self.hist_seq = 0
        self.hist_frozen = 0
        self.hist_second = 0
        self.hist_ce = 0
        self.hist_we = 0


def raised(line):
    """Acknowledge lines with only the line of this tag set."""
    return (0, 1) if line else (1, 0)


def decode_window(addr):
    addr &= 0xFFFC
    if ADDR_CAPTURE <= addr < ADDR_CAPTURE + 16 * CAPTURE_WORDS:
        return 'capture', (addr - ADDR_CAPTURE) >> 4, (addr >> 2) & 3
    if ADDR_HISTORY <= addr < ADDR_HISTORY + 32 * HISTORY_WORDS:
        return 'history', (addr - ADDR_HISTORY) >> 5, (addr >> 2) & 7
    if addr == ADDR_HIST_PTR:
        return 'pointer', 0, 0
    return None


class ApbDomain:
    """iqc_apb_regs and the APB halves of both handshakes."""

    def __init__(self):
        self.reset_sync = [0, 0]
        self.reset_ended = [0, 0]
        self.events = []
        self.requests = []
        # each completed window read: (edge, read data) at every edge from the
        # one at which the first flop of its own line took the acknowledge
        # to the one that completes it
        self.read_samples = []
        self.clear()

    def clear(self):
        self.settings = Settings()
        self.req = 0
        self.req_tag = 0
        self.command = 0
        self.ack_sync = [[0, 0], [0, 0]]
        self.loaded_sync = [0, 0]
        self.busy_sync = [0, 0]
        self.done_sync = [0, 0]
        self.frozen_sync = [0, 0]
        self.mack_sync = [[0, 0], [0, 0]]
        self.mreq = 0
        self.mtag = 0
        self.maddr = 0
        self.pready = 0
        self.prdata = 0
        self.pslverr = 0
        self.command_wait = 0
        self.read_wait = 0
        self.read_seen = None

    def crossing(self):
        return self.req, self.req_tag, self.command, self.settings, self.mreq, self.mtag, self.maddr

    def busy(self):
        return int(self.req or self.ack_sync[0][1] or self.ack_sync[1][1])

    def status(self):
        return (self.loaded_sync[1] | (self.busy_sync[1] << 1) | (self.done_sync[1] << 2)
                | (self.frozen_sync[1] << 3) | (self.busy() << 4))

    def read_register(self, addr):
        settings = self.settings
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return settings.ctrl
        if addr == ADDR_HIST_INTERVAL:
            return settings.hist_interval
        if addr == ADDR_FREQ_INIT:
            return settings.freq_init
        if addr == ADDR_COMMAND:
            return 0
        if addr == ADDR_STATUS:
            return self.status()
        if ADDR_TAP_INIT <= addr < ADDR_TAP_INIT + 4 * PARTS:
            return settings.tap_init[(addr - ADDR_TAP_INIT) >> 2]
        return None

    def write_register(self, addr, data):
        settings = self.settings.copy()
        if addr == ADDR_CTRL:
            settings.ctrl = data & CTRL_MASK
        elif addr == ADDR_HIST_INTERVAL:
            settings.hist_interval = data & 0xFFFF
        elif addr == ADDR_FREQ_INIT:
            settings.freq_init = data & MASK24
        else:
            settings.tap_init[(addr - ADDR_TAP_INIT) >> 2] = data & 0xFFF
        self.settings = settings

    def step(self, bus, compute, edge):
        presetn, psel, penable, pwrite, paddr, pwdata = bus
        ack, loaded, cap_busy, cap_done, frozen, mack, read_data = compute
        in_reset = not self.reset_sync[1]
        self.reset_sync = [presetn, self.reset_sync[0]]
        if in_reset:
            self.clear()
            self.reset_ended = [0, 0]
            return

        # only the line of the request's own tag completes it
        ack_own = self.ack_sync[self.req_tag][1]
        mack_own = self.mack_sync[self.mtag][1]
        mack_any = self.mack_sync[0][1] or self.mack_sync[1][1]
        loaded_s = self.loaded_sync[1]
        busy = self.busy()
        access = psel and penable and not self.pready
        result = None

        if self.pready:
            self.pready = 0
            self.prdata = 0
            self.pslverr = 0

        # settings transfer
        if self.req and ack_own:
            self.req = 0
            self.events.append(('req_clear', edge))
            if self.command_wait:
                self.command_wait = 0
                result = (0, 0)

        # bus access
        if access and not self.command_wait and result is None:
            addr = paddr & 0xFFFC
            if self.read_wait:
                if mack_own:
                    self.mreq = 0
                    self.read_wait = 0
                    self.events.append(('mem_req_clear', edge))
                    self.read_samples.append((self.read_seen or []) + [(edge, read_data)])
                    self.read_seen = None
                    result = (read_data, 0)
            elif pwrite:
                if addr in (ADDR_CTRL, ADDR_HIST_INTERVAL, ADDR_FREQ_INIT) or \
                        ADDR_TAP_INIT <= addr < ADDR_TAP_INIT + 4 * PARTS:
                    if not busy:
                        self.write_register(addr, pwdata)
                        result = (0, 0)
                elif addr == ADDR_COMMAND:
                    if not loaded_s:
                        result = (0, 1)
                    elif not busy:
                        self.req = 1
                        self.req_tag ^= 1
                        self.command = (pwdata >> 1) & 7
                        self.command_wait = 1
                        self.requests.append((edge, self.req_tag))
                        self.events.append(('req', edge))
                else:
                    result = (0, 1)
            else:
                target = decode_window(addr)
                if target is None:
                    value = self.read_register(addr)
                    result = (0, 1) if value is None else (value, 0)
                else:
                    if target[0] == 'capture':
                        refused = not loaded_s or self.busy_sync[1]
                    else:
                        refused = not loaded_s or not self.frozen_sync[1]
                    if refused:
                        result = (0, 1)
                    elif not mack_any:
                        self.mreq = 1
                        self.mtag ^= 1
                        self.maddr = addr
                        self.read_wait = 1
                        self.events.append(('mem_req', edge))

        # repeated transfer while the loaded flag is clear
        if not busy and not loaded_s and self.reset_ended[1] and not self.req:
            self.req = 1
            self.req_tag ^= 1
            self.command = 0
            self.requests.append((edge, self.req_tag))
            self.events.append(('auto_req', edge))

        if result is not None:
            self.pready = 1
            self.prdata, self.pslverr = result

        self.ack_sync = [[ack[line], self.ack_sync[line][0]] for line in (0, 1)]
        self.loaded_sync = [loaded, self.loaded_sync[0]]
        self.busy_sync = [cap_busy, self.busy_sync[0]]
        self.done_sync = [cap_done, self.done_sync[0]]
        self.frozen_sync = [frozen, self.frozen_sync[0]]
        if self.read_wait and (mack[self.mtag] or self.read_seen is not None):
            self.read_seen = (self.read_seen or []) + [(edge, read_data)]
        self.mack_sync = [[mack[line], self.mack_sync[line][0]] for line in (0, 1)]
        self.reset_ended = [1, self.reset_ended[0]]


class ApbMaster:
    """The bench's APB master, driven by the apb.hex operations."""

    def __init__(self, ops):
        self.ops = ops
        self.index = -1
        self.start = 0
        self.presetn = 1
        self.psel = 0
        self.penable = 0
        self.pwrite = 0
        self.paddr = 0
        self.pwdata = 0
        self.records = []
        self.op_end = []

    def bus(self):
        return self.presetn, self.psel, self.penable, self.pwrite, self.paddr, self.pwdata

    def ends(self, m, pready):
        if self.index < 0:
            return m == 0
        op, arg, _ = self.ops[self.index]
        if op == 0:
            return False
        if op in (1, 2):
            return m >= self.start + 2 and pready
        if op in (3, 5):
            return m == self.start + arg
        return m >= self.start + 1 and apb_time(m) > clk_time(arg)

    def starved(self, m, pready):
        return self.ends(m, pready) and self.index + 1 >= len(self.ops)

    def step(self, m, pready, prdata, pslverr):
        if self.ends(m, pready):
            if self.index >= 0:
                op = self.ops[self.index][0]
                if op in (1, 2):
                    self.records.append((m, prdata if op == 2 else 0, pslverr))
                self.op_end.append(m)
            self.index += 1
            self.start = m
            op, arg, data = self.ops[self.index]
            self.presetn = 0 if op == 5 else 1
            self.penable = 0
            if op in (1, 2):
                self.psel = 1
                self.pwrite = 1 if op == 1 else 0
                self.paddr = arg
                self.pwdata = data if op == 1 else 0
            else:
                self.psel = 0
        elif self.index >= 0 and self.ops[self.index][0] in (1, 2) and m == self.start + 1:
            self.penable = 1


class Simulation:
    """Steps both domains in time order. lines(k) gives clk.hex line k as
    (rst_n, adc_valid, adc_data, adc_lanes, tx_in)."""

    def __init__(self, lines, ops):
        self.lines = lines
        self.compute = ComputeDomain()
        self.apb = ApbDomain()
        self.master = ApbMaster(ops)
        self.clk_edge = 0
        self.apb_edge = 0
        self.expect = []

    def run(self, clk_end):
        """Runs until clk edge clk_end is next. Returns False if the master ran out
        of operations first."""
        compute = self.compute
        apb = self.apb
        master = self.master
        while True:
            k = self.clk_edge
            m = self.apb_edge
            tk = clk_time(k)
            tm = apb_time(m)
            if tm <= tk and master.starved(m, apb.pready):
                return False
            if tk <= tm and k >= clk_end:
                return True
            do_clk = tk <= tm
            do_apb = tm <= tk
            compute_view = compute.crossing()
            apb_view = apb.crossing()
            if do_clk:
                self.expect.append(compute.outputs())
                compute.step(self.lines(k), apb_view)
                self.clk_edge = k + 1
            if do_apb:
                pready, prdata, pslverr = apb.pready, apb.prdata, apb.pslverr
                apb.step(master.bus(), compute_view, m)
                master.step(m, pready, prdata, pslverr)
                self.apb_edge = m + 1
