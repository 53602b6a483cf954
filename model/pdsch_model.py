#!/usr/bin/env python3
# pdsch_rx reference model

import math

SYMBOLS = 14
SUBCARRIERS = 72
BEATS_PER_SYMBOL = SUBCARRIERS // 4
BEATS_PER_SUBFRAME = SYMBOLS * BEATS_PER_SYMBOL
PAIRS_PER_SUBFRAME = 2 * BEATS_PER_SUBFRAME
PILOT_SYMBOLS = (0, 4, 7, 11)
PILOT_GRID = 24
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
CORDIC_STEPS = 14
INTERP_WEIGHTS = ((256, 0), (171, 85), (85, 171))
PAIRS_PER_SYMBOL = SUBCARRIERS // 2
RELEASES = ("1.0", "1.1")
PILOTS_PER_SYMBOL = SUBCARRIERS // 6
BANDWIDTHS = (6, 15, 25, 50, 75, 100)
MAX_BANDWIDTH = 110
GOLD_OFFSET = 1600
GOLD_MASK = (1 << 31) - 1
CORRELATION_GATE = 12


def wrap(value, bits=PHASE_BITS):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_up(value):
    return int(math.floor(value + 0.5))


# Quarter-wave table and cosine/sine lookup
QUARTER_SINE = [round_half_up(255 * math.sin(math.pi / 2 * j / 256)) for j in range(257)]


def sine(index):
    quadrant = (index >> 8) & 3
    offset = index & 255
    if quadrant == 0:
        return QUARTER_SINE[offset]
    if quadrant == 1:
        return QUARTER_SINE[256 - offset]
    if quadrant == 2:
        return -QUARTER_SINE[offset]
    return -QUARTER_SINE[256 - offset]


def cosine_sine(phase):
    index = (phase >> (PHASE_BITS - 10)) & 1023
    return sine((index + 256) & 1023), sine(index)


def rotate(value_i, value_q, phase):
    """Multiply by exp(-j phase), keeping the input scale."""
    cos_value, sin_value = cosine_sine(phase)
    out_i = (value_i * cos_value + value_q * sin_value) >> 8
    out_q = (value_q * cos_value - value_i * sin_value) >> 8
    return out_i, out_q


# Vectoring CORDIC: angle of (x, y) in 1/65536 turns
CORDIC_ANGLES = [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(CORDIC_STEPS)]


def cordic_angle(value_x, value_y):
    x = value_x >> 6
    y = value_y >> 6
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
    return signed(z, 16)


# Gold sequence of the cell reference signal, both registers as 31-bit words
def gold_sequence(c_init, length):
    x1 = 1
    x2 = c_init & GOLD_MASK
    bits = []
    for n in range(GOLD_OFFSET + length):
        if n >= GOLD_OFFSET:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | (((x1 ^ (x1 >> 3)) & 1) << 30)
        x2 = (x2 >> 1) | (((x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1) << 30)
    return bits


def narrowband_offset(bandwidth, narrowband):
    """Sequence index m0 of the first pilot of a narrowband."""
    resource_blocks = BANDWIDTHS[bandwidth]
    narrowbands = resource_blocks // 6
    first_block = 6 * narrowband + resource_blocks // 2 - 3 * narrowbands
    if resource_blocks % 2 and 2 * narrowband >= narrowbands:
        first_block += 1
    return 2 * first_block + MAX_BANDWIDTH - resource_blocks


def pilot_reference(cell_id, slot_number, symbol_in_slot, m0):
    """Signs (sa, sb) of the 12 pilots of one pilot symbol in a narrowband."""
    c_init = (7 * (slot_number + 1) + symbol_in_slot + 1) * (2 * cell_id + 1) * 1024 + 2 * cell_id + 1
    bits = gold_sequence(c_init, 2 * (m0 + PILOTS_PER_SYMBOL))
    return [(1 - 2 * bits[2 * (m0 + j)], 1 - 2 * bits[2 * (m0 + j) + 1]) for j in range(PILOTS_PER_SYMBOL)]


# Configuration beat fields
def decode_config(data):
    shift = (data >> 15) & 7
    subframe = (data >> 43) & 15
    return {
        "hops": 4 if data & 1 else 2,
        "new_channel": (data >> 1) & 1,
        "first_hop": (data >> 2) & 3,
        "reps": ((data >> 4) & 0x7FF) + 1,
        "pilot_shift": shift % 6,
        "kp_shift": (data >> 18) & 15,
        "ki_shift": (data >> 22) & 15,
        "gap": (data >> 26) & 255,
        "cell_id": (data >> 34) & 511,
        "first_subframe": subframe % 10,
        "bandwidth": min((data >> 47) & 7, 5),
        "narrowbands": [(data >> (50 + 4 * hop)) & 15 for hop in range(4)],
    }


def encode_config(hops, reps, pilot_shift, kp_shift=0, ki_shift=13, first_hop=0, gap=0, new_channel=0,
                  cell_id=0, first_subframe=0, bandwidth=0, narrowbands=(0, 0, 0, 0)):
    data = 1 if hops == 4 else 0
    data |= new_channel << 1
    data |= (first_hop & 3) << 2
    data |= ((reps - 1) & 0x7FF) << 4
    data |= (pilot_shift & 7) << 15
    data |= (kp_shift & 15) << 18
    data |= (ki_shift & 15) << 22
    data |= (gap & 255) << 26
    data |= (cell_id & 511) << 34
    data |= (first_subframe & 15) << 43
    data |= (bandwidth & 7) << 47
    for hop, narrowband in enumerate(narrowbands):
        data |= (narrowband & 15) << (50 + 4 * hop)
    return data


# Element beat fields
def unpack_beat(data):
    elements = []
    for subcarrier in range(4):
        antennas = []
        for antenna in range(2):
            field = (data >> (40 * subcarrier + 20 * antenna)) & 0xFFFFF
            antennas.append((signed(field, 10), signed(field >> 10, 10)))
        elements.append(antennas)
    return elements


def pack_beat(elements):
    data = 0
    for subcarrier in range(4):
        for antenna in range(2):
            value_i, value_q = elements[subcarrier][antenna]
            field = (wrap(value_i, 10)) | (wrap(value_q, 10) << 10)
            data |= field << (40 * subcarrier + 20 * antenna)
    return data


def pack_element(value_i, value_q, weight):
    return wrap(value_i, 12) | (wrap(value_q, 12) << 12) | (weight << 24)


def is_pilot(symbol, subcarrier, pilot_shift):
    if symbol in (0, 7):
        return subcarrier % 6 == pilot_shift
    if symbol in (4, 11):
        return subcarrier % 6 == (pilot_shift + 3) % 6
    return False


def grid_neighbour(subcarrier, grid_offset):
    """Low grid point and fraction of a subcarrier, the fraction 0 at both clamped ends."""
    if subcarrier <= grid_offset:
        return 0, 0
    if subcarrier >= 3 * (PILOT_GRID - 1) + grid_offset:
        return PILOT_GRID - 1, 0
    return divmod(subcarrier - grid_offset, 3)


def interpolate(pilots, subcarrier, grid_offset):
    """Linear interpolation of one component across the pilot grid."""
    index, fraction = grid_neighbour(subcarrier, grid_offset)
    if fraction == 0:
        return pilots[index]
    weight_low, weight_high = INTERP_WEIGHTS[fraction]
    return (weight_low * pilots[index] + weight_high * pilots[index + 1]) >> 8


def estimate_step(subcarrier, pilot_shift):
    """Pairs from the subframe start to the time of an interpolated estimate's pilots."""
    index, fraction = grid_neighbour(subcarrier, pilot_shift % 3)
    if (index % 2 == 0) == (pilot_shift < 3):
        return 144 + 48 * fraction
    return 288 - 48 * fraction


class Receiver:
    """Beat-level model of the clk_core side. Timing does not change the outputs.

    Release 1.0 rotates each element pair by its own pair phase and derotates every estimate at the middle of the
    subframe. Release 1.1 rotates by the phase at the middle of each symbol and derotates each estimate at the time
    of its pilots.
    """

    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError("unknown release %r" % (release,))
        self.release = release
        self.reset()

    def reset(self):
        self.track = [[[(0, 0), (0, 0)] for _ in range(SUBCARRIERS)] for _ in range(4)]
        self.track_count = [0] * 4
        self.theta = 0
        self.theta_valid = False
        self.frequency = 0
        self.offset = [0] * 4
        self.pending = {}
        self.slot = 0
        self.accumulator = [[(0, 0, 0) for _ in range(SUBCARRIERS)] for _ in range(SYMBOLS)]
        self.config = None
        self.active = False
        self.outputs = []
        self.log = []

    # Block control
    def end_block(self):
        if self.active and self.final and self.beat > 0:
            for pair in range(2 * self.beat, PAIRS_PER_SUBFRAME):
                self.emit(pack_element(0, 0, 0), pack_element(0, 0, 0), pair == PAIRS_PER_SUBFRAME - 1)
        self.active = False

    def take_config(self, data):
        self.end_block()
        config = decode_config(data)
        if config["new_channel"]:
            self.track_count = [0] * 4
            self.pending = {}
            self.theta = 0
            self.theta_valid = False
            self.frequency = 0
            self.offset = [0] * 4
        elif self.config is None or config["hops"] != self.config["hops"]:
            self.track_count = [0] * 4
            self.pending = {}
            self.offset = [0] * 4
        if self.theta_valid:
            self.theta = wrap(self.theta + config["gap"] * 504 * self.frequency)
        self.config = config
        self.active = True
        self.repetition = 0
        self.beat = 0
        self.contribution_seen = False

    def fft_reset(self):
        self.end_block()

    def start_subframe(self):
        config = self.config
        self.hop = (config["first_hop"] + self.repetition) % config["hops"]
        if self.theta_valid:
            self.theta = wrap(self.theta + 504 * self.frequency)
        else:
            self.theta = 0
            self.theta_valid = True
        update = self.pending.pop(self.slot - 2, None)
        if update is not None:
            hop, offset_step, frequency_step = update
            self.offset[hop] = wrap(self.offset[hop] + offset_step)
            self.frequency = wrap(self.frequency + frequency_step)
        self.contributing = self.track_count[self.hop] > 0
        self.final = self.repetition == config["reps"] - 1
        self.use_base = self.contribution_seen
        self.contribution_seen = self.contribution_seen or self.contributing
        self.middle_phase = wrap(self.theta + 252 * self.frequency + self.offset[self.hop])
        self.pair_phase = self.theta
        self.symbol_phase = wrap(self.theta + (PAIRS_PER_SYMBOL // 2) * self.frequency)
        self.estimate_phases = {
            step: wrap(self.theta + step * self.frequency + self.offset[self.hop]) for step in (144, 192, 240, 288)
        }
        self.pilot_sums = [[[0, 0] for _ in range(2)] for _ in range(PILOT_GRID)]
        self.references = self.subframe_references()
        self.subframe_slot = self.slot
        self.slot += 1
        self.log.append(("subframe", self.subframe_slot, self.hop, self.contributing, self.final))

    def take_elements(self, data):
        if not self.active:
            return
        if self.beat == 0:
            self.start_subframe()
        elements = unpack_beat(data)
        symbol, beat_in_symbol = divmod(self.beat, BEATS_PER_SYMBOL)
        for pair in range(2):
            self.pair_phase = wrap(self.pair_phase + self.frequency)
            if self.release == "1.0":
                phase = wrap(self.pair_phase + self.offset[self.hop])
            else:
                phase = wrap(self.symbol_phase + self.offset[self.hop])
            words = []
            for lane in range(2):
                subcarrier = 4 * beat_in_symbol + 2 * pair + lane
                words.append(self.combine(symbol, subcarrier, elements[2 * pair + lane], phase))
            last = self.final and self.beat == BEATS_PER_SUBFRAME - 1 and pair == 1
            if self.final:
                self.emit(words[0], words[1], last)
        self.extract_pilots(symbol, beat_in_symbol, elements)

        # Step the symbol phase after the last pair of a symbol
        if beat_in_symbol == BEATS_PER_SYMBOL - 1:
            self.symbol_phase = wrap(self.symbol_phase + PAIRS_PER_SYMBOL * self.frequency)
        self.beat += 1
        if self.beat == BEATS_PER_SUBFRAME:
            self.update_track()
            self.beat = 0
            self.repetition += 1
            if self.repetition == self.config["reps"]:
                self.active = False

    # Lane datapath
    def combine(self, symbol, subcarrier, antennas, phase):
        sum_i = 0
        sum_q = 0
        power = 0
        for antenna in range(2):
            estimate_i, estimate_q = self.track[self.hop][subcarrier][antenna]
            sample_i, sample_q = antennas[antenna]
            sum_i += estimate_i * sample_i + estimate_q * sample_q
            sum_q += estimate_i * sample_q - estimate_q * sample_i
            power += estimate_i * estimate_i + estimate_q * estimate_q
        rotated_i, rotated_q = rotate(sum_i >> 8, sum_q >> 8, phase)
        weight = power >> 9
        if not self.contributing:
            rotated_i = rotated_q = weight = 0
        base = self.accumulator[symbol][subcarrier] if self.use_base else (0, 0, 0)
        total = (saturate(base[0] + rotated_i, 12), saturate(base[1] + rotated_q, 12), min(base[2] + weight, 255))
        self.accumulator[symbol][subcarrier] = total
        return pack_element(*total)

    def emit(self, word_low, word_high, last):
        self.outputs.append((int(last) << 64) | (word_high << 32) | word_low)

    # Pilot reference of the subframe
    def subframe_references(self):
        config = self.config
        subframe = (config["first_subframe"] + self.repetition) % 10
        m0 = narrowband_offset(config["bandwidth"], config["narrowbands"][self.hop])
        references = {}
        for symbol in PILOT_SYMBOLS:
            slot_number = 2 * subframe + symbol // 7
            references[symbol] = pilot_reference(config["cell_id"], slot_number, symbol % 7, m0)
        return references

    # Pilot extraction
    def extract_pilots(self, symbol, beat_in_symbol, elements):
        if symbol not in PILOT_SYMBOLS:
            return
        shift = self.config["pilot_shift"]
        grid_offset = shift % 3
        for position in range(4):
            subcarrier = 4 * beat_in_symbol + position
            if not is_pilot(symbol, subcarrier, shift):
                continue
            index = (subcarrier - grid_offset) // 3
            sign_a, sign_b = self.references[symbol][subcarrier // 6]
            for antenna in range(2):
                sample_i, sample_q = elements[position][antenna]
                derotated = (sign_a * sample_i + sign_b * sample_q, sign_a * sample_q - sign_b * sample_i)

                # Limit each part to 1,023, which only I = Q = -512 would exceed
                for part in range(2):
                    if derotated[part] > 1023:
                        self.log.append(("limited", self.subframe_slot, symbol, subcarrier, antenna, part))
                    self.pilot_sums[index][antenna][part] += min(derotated[part], 1023)

    # Track update and drift estimate
    def update_track(self):
        hop = self.hop
        pilot_shift = self.config["pilot_shift"]
        grid_offset = pilot_shift % 3
        pilots = [[[self.pilot_sums[i][a][c] >> 2 for i in range(PILOT_GRID)] for c in range(2)] for a in range(2)]
        count = self.track_count[hop]
        shift = min(count, 3)
        correlation_i = 0
        correlation_q = 0
        for subcarrier in range(SUBCARRIERS):
            if self.release == "1.0":
                phase = self.middle_phase
            else:
                phase = self.estimate_phases[estimate_step(subcarrier, pilot_shift)]
            word = []
            for antenna in range(2):
                estimate_i = interpolate(pilots[antenna][0], subcarrier, grid_offset)
                estimate_q = interpolate(pilots[antenna][1], subcarrier, grid_offset)
                rotated_i, rotated_q = rotate(estimate_i, estimate_q, phase)
                new_i = saturate(rotated_i >> 2, 8)
                new_q = saturate(rotated_q >> 2, 8)
                old_i, old_q = self.track[hop][subcarrier][antenna]
                if count == 0:
                    word.append((new_i, new_q))
                    continue
                correlation_i += new_i * old_i + new_q * old_q
                correlation_q += new_q * old_i - new_i * old_q
                word.append((old_i + ((new_i - old_i) >> shift), old_q + ((new_q - old_q) >> shift)))
            self.track[hop][subcarrier] = word
        self.track_count[hop] = min(count + 1, 3)
        if count > 0:
            error = self.drift_error(correlation_i, correlation_q)
            self.pending[self.subframe_slot] = (
                hop,
                error >> self.config["kp_shift"],
                error >> self.config["ki_shift"],
            )
            self.log.append(("drift", self.subframe_slot, hop, error, correlation_i, correlation_q))

    def drift_error(self, correlation_i, correlation_q):
        """Phase error of a track update, 0 for a correlation too small for the CORDIC."""
        small = (-1, 0)
        if (correlation_i >> CORRELATION_GATE) in small and (correlation_q >> CORRELATION_GATE) in small:
            return 0
        return cordic_angle(correlation_i, correlation_q) << 8


def estimate_word(track_entry):
    """Estimate macro word: {ant1 Q, ant1 I, ant0 Q, ant0 I}, 8 bits each."""
    (i0, q0), (i1, q1) = track_entry
    return wrap(i0, 8) | (wrap(q0, 8) << 8) | (wrap(i1, 8) << 16) | (wrap(q1, 8) << 24)
