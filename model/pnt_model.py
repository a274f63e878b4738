"""Bit-exact transaction model of the Turkana-PNT phase-noise tracker."""

import math

LAYERS = 8
CONFIG_TONE = 2047
SYNC_WORD = 0xC0F10000
MAX_TONES = 1584
MIN_TONES = 12
ROT_WIDTH = 14
GOLD_MASK = (1 << 31) - 1


# Integer helpers

def wrap(value, bits):
    """Reduce value to a signed two's complement number of the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    """Reduce value to a signed 16-bit binary angle."""
    return wrap(value, 16)


def saturate(value, bits):
    """Clamp value to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def ceil_div(numerator, denominator):
    """Ceiling of a positive quotient."""
    return -(-numerator // denominator)


# CORDIC angle table

def atan_table(count=20):
    """ATAN[i] = round(atan(2^-i) * 65536 / (2 pi)), half up, in 16-bit binary-angle units."""
    return [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(count)]


ATAN_LISTED = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0, 0, 0, 0, 0]
ATAN = atan_table()


# Gold sequence

def gold_start(seed, symbol_index):
    """Gold state (x1, x2) at the first tone of symbol j of the slot."""
    return 1, (seed & GOLD_MASK) ^ (symbol_index & 15)


def gold_bits(state):
    """Pilot bits (c0, c1) of a Gold state."""
    x1, x2 = state
    return (x1 ^ x2) & 1, ((x1 ^ x2) >> 1) & 1


def gold_step(state):
    """One LFSR step of both windows."""
    x1, x2 = state
    feedback1 = (x1 ^ (x1 >> 3)) & 1
    feedback2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
    return (x1 >> 1) | (feedback1 << 30), (x2 >> 1) | (feedback2 << 30)


def gold_advance(state):
    """State after one pilot (two LFSR steps)."""
    return gold_step(gold_step(state))


def pilot_bits(seed, symbol_index, count):
    """List of (c0, c1) for pilots 0..count-1 of symbol j of the slot."""
    state = gold_start(seed, symbol_index)
    bits = []
    for _ in range(count):
        bits.append(gold_bits(state))
        state = gold_advance(state)
    return bits


# Pilot residue

def qpsk_strip(re, im, c0, c1, bits=18):
    """Pilot tone times the conjugate of its QPSK symbol, each part in 18 bits (bits=17 wraps +65536)."""
    q_re = -1 if c0 else 1
    q_im = -1 if c1 else 1
    return wrap(q_re * re + q_im * im, bits), wrap(q_re * im - q_im * re, bits)


def cordic_vector(re, im, atan=ATAN):
    """Angle of the 18-bit complex residue (re, im) as a signed 16-bit binary angle."""
    x = wrap(re, 20)
    y = wrap(im, 20)
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = -0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = wrap16(z)
    return z


# Derotation

def rotator_gain(width=ROT_WIDTH):
    """Start value K = round(0.6072529350088813 * 2^(width-2)) of the rotation CORDIC."""
    return math.floor(0.6072529350088813 * 2 ** (width - 2) + 0.5)


def rotator(angle, width=ROT_WIDTH, atan=ATAN):
    """Unit phasor (cos, sin) of a 16-bit binary angle, scaled by 2^(width-2), width bits each."""
    inner = width + 2
    z = wrap16(angle)
    x = rotator_gain(width)
    y = 0
    if z >= 0x4000 or z < -0x4000:
        x = -x
        z = wrap16(z - 0x8000)
    for i in range(width):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
        x = wrap(x, inner)
        y = wrap(y, inner)
        z = wrap16(z)
    return saturate(x, width), saturate(y, width)


def cmul(re, im, cos, sin, width=ROT_WIDTH):
    """Tone times phasor, rounded half up at bit width-2 and saturated to 16+16 bits."""
    shift = width - 2
    half = 1 << (width - 3)
    out_re = (re * cos - im * sin + half) >> shift
    out_im = (re * sin + im * cos + half) >> shift
    return saturate(out_re, 16), saturate(out_im, 16)


def derotation_angle(phase, slope, tone, center):
    """Rotator input for tone k: wrap16(-(phase + ((slope * (2k - center)) >>> 17)))."""
    delta = wrap(2 * tone - center, 13)
    return wrap16(-(phase + ((slope * delta) >> 17)))


def derotate(re, im, phase, slope, tone, center, width=ROT_WIDTH, atan=ATAN):
    """Derotated 16+16-bit tone: rotator then complex multiply."""
    cos, sin = rotator(derotation_angle(phase, slope, tone, center), width, atan)
    return cmul(re, im, cos, sin, width)


# Regression

def residue_update(old, d, written, bits=21):
    """New residue sum A_new = (i < W ? A_old : 0) + d, with written = (i < W)."""
    return wrap((old if written else 0) + d, bits)


def far_from(angle, ref):
    """True when wrap16(angle - ref) is a quarter turn or more, >= 0x4000 or < -0x4000."""
    difference = wrap16(angle - ref)
    return difference >= 0x4000 or difference < -0x4000


def intercept(base, v, recip_count):
    """Layer mean phase m = wrap16(base + ((V * RN) >>> 24)), base ref or the symbol's first pilot angle."""
    return wrap16(base + ((v * recip_count) >> 24))


def slope_step(u, symbol_count, slope_gain, slope_shift):
    """Slope in 2^-16 angle units a tone from U, M, Gs and e: sat24(((sat32(U*Gs >>> (35-e))) * ceil(65536/M)) >>> 16)."""
    product = wrap(u * slope_gain, 62)
    scaled = saturate(product >> (35 - slope_shift), 32)
    return saturate((scaled * ceil_div(65536, symbol_count)) >> 16, 24)


# Difference rules. The block takes a symbol's differences from the layer's reference when it
# trusts it, and otherwise chains them from the symbol's first pilot. The reference is trusted
# once a whole symbol has set it, until the block forwards a symbol without the layer. A trusted
# symbol whose first pilot follows a pause takes its differences about the turn of that pilot
# since the first pilot of the symbol that set the reference. The others are earlier rules, kept
# so that the self-checks can show the failures that it prevents: trust without the pause,
# trust that also needs the first pilot within a quarter turn of the trusted symbol's first pilot
# and survives idling, every difference chained from the first pilot, a reference that a far
# first pilot replaces, a reference that follows the means alone, and no reference at all. The
# last three keep their 16-bit differences and 20-bit residue words. EVERY_PAUSE is no rule of
# the block but its other timing extreme, a pause ahead of every trusted first pilot.
TRUSTED = "reference when trusted"
NO_PAUSE = "reference when trusted, no pause"
EVERY_PAUSE = "reference when trusted, every symbol after a pause"
DRIFT = "reference when the first pilot stays within a quarter turn"
FIRST_PILOT = "first pilot"
ANCHOR = "anchor"
REFERENCE = "reference"
FIXED = "fixed"
RULES = (TRUSTED, NO_PAUSE, EVERY_PAUSE, DRIFT, FIRST_PILOT, ANCHOR, REFERENCE, FIXED)
CHAINING = (TRUSTED, NO_PAUSE, EVERY_PAUSE, DRIFT, FIRST_PILOT)

# cycles in a row without a tone that make a pause
PAUSE_CYCLES = 1024


def sign_extend16(value):
    """A 16-bit difference wrap16(x) as the 17-bit word that carries it."""
    return wrap(wrap16(value), 17)


def centred_difference(angle, ref, centre):
    """Trusted difference sext17(c) + sext17(wrap16(theta - ref - c)), within a half turn of ref + c."""
    return wrap(sign_extend16(centre) + sign_extend16(angle - ref - centre), 17)


class Regress:
    """Reference, per-symbol sums, intercept and slope of one layer (state of pnt_regress)."""

    def __init__(self, rule=TRUSTED):
        if rule not in RULES:
            raise ValueError("unknown difference rule %r" % rule)
        self.rule = rule
        self.difference_bits = 17 if rule in CHAINING else 16
        self.residue_bits = self.difference_bits + 4
        self.sum_bits = self.difference_bits + 8
        self.ref = 0
        # trusted: a whole symbol has set ref since reset and since the layer last sat out a
        # symbol; ref_first: the first pilot of the symbol that last set ref; paused: a pause
        # has ended since the layer's last pilot; from_ref and centre: the symbol in progress
        # takes its differences from ref within a half turn of ref + centre
        self.trusted = False
        self.ref_first = 0
        self.paused = False
        self.from_ref = False
        self.centre = 0
        self.first_angle = 0
        self.previous = 0
        self.slope = 0
        self.clear()

    def clear(self):
        """Clear the per-symbol accumulators."""
        self.seen = 0
        self.v = 0
        self.u = 0
        self.m = None

    def trusts(self, angle):
        """At a symbol's first pilot: the reference is trusted when a whole symbol has set it since reset and
        since the layer last sat out a symbol. Under DRIFT the first pilot must also lie within a quarter
        turn of that symbol's first pilot."""
        if self.rule == DRIFT:
            return self.trusted and not far_from(angle, self.ref_first)
        return self.trusted

    def leave(self):
        """The block forwards a symbol without the layer. DRIFT keeps its trust through idling."""
        if self.rule != DRIFT:
            self.trusted = False

    def pause(self):
        """No tone entered the layer for PAUSE_CYCLES cycles or more."""
        self.paused = True

    def after_pause(self):
        """At a trusted first pilot: whether the window moves with the first pilot."""
        return self.rule == EVERY_PAUSE or (self.rule == TRUSTED and self.paused)

    def difference(self, angle, index):
        """Difference d of pilot i of the symbol under the layer's rule."""
        if self.rule in CHAINING:
            if index == 0:
                self.first_angle = angle
                self.from_ref = self.rule != FIRST_PILOT and self.trusts(angle)
                self.centre = 0
                if self.from_ref and self.after_pause():
                    self.centre = wrap16(angle - self.ref_first)
            self.paused = False
            if self.from_ref:
                d = centred_difference(angle, self.ref, self.centre)
            elif index == 0:
                d = 0
            else:
                d = wrap(self.previous + wrap16(angle - self.first_angle - self.previous), 17)
            self.previous = d
            return d
        self.paused = False
        if self.rule == ANCHOR and index == 0 and far_from(angle, self.ref):
            self.ref = angle
        return wrap16(angle - self.ref)

    def accumulate(self, d, residue, index, count, recip_count):
        """Add pilot i (d, A_new); after pilot N-1 with every pilot seen, the mean becomes the reference."""
        self.seen += 1
        self.v = wrap(self.v + d, self.sum_bits)
        self.u = wrap(self.u + (2 * index - (count - 1)) * residue, 36)
        if index == count - 1 and self.seen == count:
            base = self.ref
            if self.rule in CHAINING and not self.from_ref:
                base = self.first_angle
            self.m = intercept(base, self.v, recip_count)
            if self.rule != FIXED:
                self.ref = self.m
            self.trusted = True
            self.ref_first = self.first_angle

    def end_symbol(self, symbol_count, slope_gain, slope_shift):
        """Close the symbol: returns (sum_count, sum_phase) and updates the slope when pilots were seen."""
        if self.seen > 0:
            self.slope = slope_step(self.u, symbol_count, slope_gain, slope_shift)
        message = (self.seen, self.ref if self.m is None else self.m)
        self.clear()
        return message


# Pool

class Pool:
    """Second-order loop over the pooled layer phases (state of pnt_pool)."""

    def __init__(self):
        self.phase = 0
        self.freq = 0
        self.pred = 0

    def step(self, messages, count, kp, ki):
        """One symbol: messages = [(sum_count, sum_phase)] of the active layers in layer order; returns bc_phase."""
        valid = [phase for seen, phase in messages if seen == count]
        error = 0
        if valid:
            base = valid[0]
            total = wrap(sum(wrap16(phase - base) for phase in valid), 19)
            measured = wrap16(base + ((total * ceil_div(65536, len(valid))) >> 16))
            error = wrap16(measured - self.pred)
        self.phase = wrap16(self.pred + ((error * kp) >> 8))
        self.freq = wrap16(self.freq + ((error * ki) >> 8))
        self.pred = wrap16(self.phase + self.freq)
        return self.phase


# Configuration packet

class Config:
    """Fields of one configuration packet."""

    FIELDS = ("tones", "first", "spacing", "count", "time_mask", "active", "seed", "kp", "ki")

    def __init__(self, tones, first, spacing, count, time_mask=0x3FFF, active=0xFF, seed=1, kp=192, ki=32):
        self.tones = tones
        self.first = first
        self.spacing = spacing
        self.count = count
        self.time_mask = time_mask
        self.active = active
        self.seed = seed
        self.kp = kp
        self.ki = ki

    def replace(self, **changes):
        """Copy with some fields changed."""
        values = {name: getattr(self, name) for name in self.FIELDS}
        values.update(changes)
        return Config(**values)

    def center(self):
        """2*k0 + (N-1)*s."""
        return 2 * self.first + (self.count - 1) * self.spacing

    def pilot_tones(self):
        """Tone index of every pilot."""
        return [self.first + i * self.spacing for i in range(self.count)]

    def carries_pilots(self, symbol_index):
        """True when symbol j of the slot carries pilots."""
        return symbol_index <= 13 and (self.time_mask >> symbol_index) & 1 == 1

    def layers(self):
        """Active layers in order."""
        return [layer for layer in range(LAYERS) if (self.active >> layer) & 1]

    def describe(self):
        """One-line summary."""
        return ("T=%d k0=%d s=%d N=%d time_mask=0x%04X active=0x%02X seed=0x%08X Kp=%d Ki=%d"
                % (self.tones, self.first, self.spacing, self.count, self.time_mask, self.active,
                   self.seed, self.kp, self.ki))


def check_word(words):
    """w6 = ~(w0 ^ w1 ^ w2 ^ w3 ^ w4 ^ w5)."""
    value = 0
    for word in words[:6]:
        value ^= word
    return ~value & 0xFFFFFFFF


def packet_words(config, unused_bits=False):
    """Seven 32-bit words of a packet; unused_bits sets every bit that the parser ignores."""
    words = [
        SYNC_WORD,
        (config.tones & 0x7FF) | (config.first & 0x7FF) << 16,
        (config.spacing & 0x7FF) | (config.count & 0x1FF) << 16,
        (config.time_mask & 0x3FFF) | (config.active & 0xFF) << 16,
        config.seed & GOLD_MASK,
        (config.kp & 0xFF) | (config.ki & 0xFF) << 8,
    ]
    if unused_bits:
        fills = [0, 0xF800F800, 0xFE00F800, 0xFF00C000, 0x80000000, 0xFFFF0000]
        words = [word | fill for word, fill in zip(words, fills)]
    words.append(check_word(words))
    return words


def parse_packet(words):
    """Decode seven words: returns (Config, None) when accepted or (None, reason) when rejected."""
    if words[0] != SYNC_WORD:
        return None, "sync"
    if words[6] != check_word(words):
        return None, "check word"
    config = Config(
        tones=words[1] & 0x7FF,
        first=(words[1] >> 16) & 0x7FF,
        spacing=words[2] & 0x7FF,
        count=(words[2] >> 16) & 0x1FF,
        time_mask=words[3] & 0x3FFF,
        active=(words[3] >> 16) & 0xFF,
        seed=words[4] & GOLD_MASK,
        kp=words[5] & 0xFF,
        ki=(words[5] >> 8) & 0xFF,
    )
    if config.tones < MIN_TONES or config.tones > MAX_TONES:
        return None, "tone count"
    if config.count < 1 or config.count > 256:
        return None, "pilot count"
    if config.spacing < 4:
        return None, "spacing"
    if config.first + (config.count - 1) * config.spacing >= config.tones:
        return None, "pilot past tone count"
    if config.active == 0:
        return None, "active mask"
    return config, None


def slope_constants(count, spacing, low_bit=28):
    """(Q, e, Gs): Q = s*(N-1)*N*(N+1), 2^low_bit <= Q*2^e < 2^(low_bit+1), Gs = floor(6*2^51 / (Q*2^e))."""
    q = spacing * (count - 1) * count * (count + 1)
    if q == 0:
        return 0, 0, 0
    shift = low_bit - (q.bit_length() - 1)
    return q, shift, (6 << 51) // (q << shift)


class Bank:
    """One configuration bank with the constants that the parser computes."""

    def __init__(self, config, constants=slope_constants):
        self.config = config
        self.center = config.center()
        self.recip_count = ceil_div(1 << 24, config.count)
        self.q, self.slope_shift, self.slope_gain = constants(config.count, config.spacing)


# Partition

class Symbol:
    """A symbol held in a partition until its phase arrives."""

    def __init__(self, bank_id, bank, symbol_index):
        self.bank_id = bank_id
        self.bank = bank
        self.symbol_index = symbol_index
        self.tones = []
        self.differences = []
        self.u = 0
        self.slope = 0
        self.message = None


class Partition:
    """One pnt_layer: pilot selection, strip, residues, regression, buffer and derotation."""

    # With count_written False a word counts as 0 only in the slot's first pilot symbol, as
    # before the rule on words written in the slot.
    def __init__(self, width=ROT_WIDTH, rule=TRUSTED, count_written=True):
        self.width = width
        self.regress = Regress(rule)
        self.count_written = count_written
        self.residues = [None] * 256
        self.written = 0
        self.symbol_index = 0
        self.pilot_symbols = 0
        self.current = None
        self.waiting = []

    def beat(self, re, im, tone, sym_last, slot_last, bank_id, bank):
        """Take one forwarded beat; returns the finished Symbol on sym_last, else None."""
        if self.current is None:
            self.start_symbol(bank_id, bank)
        symbol = self.current
        symbol.tones.append((re, im, tone, sym_last, slot_last))
        if self.gold is not None and self.pilot < bank.config.count:
            if tone == bank.config.first + self.pilot * bank.config.spacing:
                self.take_pilot(re, im, bank)
        if not sym_last:
            return None

        symbol.u = self.regress.u
        symbol.message = self.regress.end_symbol(self.pilot_symbols, bank.slope_gain, bank.slope_shift)
        symbol.slope = self.regress.slope
        self.symbol_index = min(self.symbol_index + 1, 15)
        if slot_last:
            self.symbol_index = 0
            self.pilot_symbols = 0
            self.written = 0
        self.current = None
        self.waiting.append(symbol)
        return symbol

    def start_symbol(self, bank_id, bank):
        self.current = Symbol(bank_id, bank, self.symbol_index)
        self.pilot = 0
        self.gold = None
        if bank.config.carries_pilots(self.symbol_index):
            self.pilot_symbols += 1
            self.gold = gold_start(bank.config.seed, self.symbol_index)

    def take_pilot(self, re, im, bank):
        c0, c1 = gold_bits(self.gold)
        self.gold = gold_advance(self.gold)
        residue_re, residue_im = qpsk_strip(re, im, c0, c1)
        theta = cordic_vector(residue_re, residue_im)
        d = self.regress.difference(theta, self.pilot)
        if self.count_written:
            written = self.pilot < self.written
            self.written = max(self.written, self.pilot + 1)
        else:
            written = self.pilot_symbols != 1
        old = self.residues[self.pilot]
        if written and old is None:
            raise ValueError("residue %d read before written" % self.pilot)
        self.residues[self.pilot] = residue_update(old or 0, d, written, self.regress.residue_bits)
        self.current.differences.append(d)
        self.regress.accumulate(d, self.residues[self.pilot], self.pilot, bank.config.count, bank.recip_count)
        self.pilot += 1

    def broadcast(self, phase, derotation=True):
        """Apply bc_phase to the oldest waiting symbol; returns its derotated beats, none without derotation."""
        symbol = self.waiting.pop(0)
        beats = []
        if not derotation:
            return beats
        for re, im, tone, sym_last, slot_last in symbol.tones:
            out_re, out_im = derotate(re, im, phase, symbol.slope, tone, symbol.bank.center, self.width)
            beats.append((out_re, out_im, tone, sym_last, slot_last))
        return beats


# Top: join, parser, pool

def beat_pause(beat):
    """A beat (re, im, tone, sym_last, slot_last) may carry a sixth field, 1 for a pause ahead of it."""
    return len(beat) > 5 and beat[5] == 1


class TopModel:
    """pnt_top as a transaction model: beats in, derotated beats out, independent of timing."""

    # derotation=False leaves the outputs empty, for checks that need the phases and slopes only.
    def __init__(self, width=ROT_WIDTH, rule=TRUSTED, constants=slope_constants, count_written=True, derotation=True):
        self.width = width
        self.constants = constants
        self.derotation = derotation
        self.partitions = [Partition(width, rule, count_written) for _ in range(LAYERS)]
        self.pool = Pool()
        self.banks = [None, None]
        self.in_force = None
        self.pending = None
        self.collecting = None
        self.outputs = [[] for _ in range(LAYERS)]
        self.symbols = []
        self.symbol_tones = []
        self.events = []
        self.sets_forwarded = 0
        self.sets_dropped = 0
        self.idle_words = 0
        self.stray_beats = [0] * LAYERS

    def run(self, streams):
        """Process eight lists of input beats (re, im, tone, sym_last, slot_last[, pause]); returns self."""
        others = []
        for layer in range(1, LAYERS):
            beats = [beat for beat in streams[layer] if beat[2] != CONFIG_TONE]
            self.stray_beats[layer] = len(streams[layer]) - len(beats)
            others.append(beats)
        if any(beat_pause(beat) for stream in streams for beat in stream if beat[2] == CONFIG_TONE):
            raise ValueError("a configuration beat carries the pause flag")
        position = 0
        for beat in streams[0]:
            if beat[2] == CONFIG_TONE:
                self.config_word(((beat[0] & 0xFFFF) << 16) | (beat[1] & 0xFFFF))
                continue
            if any(position >= len(beats) for beats in others):
                raise ValueError("layer streams are not in step at set %d" % position)
            self.join([beat] + [beats[position] for beats in others])
            position += 1
        if any(len(beats) != position for beats in others):
            raise ValueError("layer streams have different tone counts")
        return self

    def config_word(self, word):
        if self.collecting is None:
            if word == SYNC_WORD:
                self.collecting = [word]
            else:
                self.idle_words += 1
            return
        self.collecting.append(word)
        if len(self.collecting) < 7:
            return
        words = self.collecting
        self.collecting = None
        config, reason = parse_packet(words)
        if reason is None and self.pending is not None:
            reason = "bank pending"
        if reason is not None:
            self.events.append(("rejected", self.sets_total(), reason))
            return
        target = 0 if self.in_force is None else 1 - self.in_force
        self.banks[target] = Bank(config, self.constants)
        self.pending = target
        self.events.append(("accepted", self.sets_total(), target, config))

    def sets_total(self):
        return self.sets_forwarded + self.sets_dropped

    def join(self, beats):
        reference = beats[0]
        for beat in beats[1:]:
            if beat[2:5] != reference[2:5] or beat_pause(beat) != beat_pause(reference):
                raise ValueError("layers differ in tone index or flags at set %d" % self.sets_total())
        sym_last, slot_last = reference[3], reference[4]

        # A pause stops every layer, active or not.
        if beat_pause(reference):
            for partition in self.partitions:
                partition.regress.pause()
            self.events.append(("pause", self.sets_total()))

        if self.in_force is None:
            self.sets_dropped += 1
        else:
            self.sets_forwarded += 1
            bank_id = self.in_force
            bank = self.banks[bank_id]
            layers = bank.config.layers()
            finished = {}
            for layer in layers:
                symbol = self.partitions[layer].beat(*beats[layer][:5], bank_id, bank)
                if symbol is not None:
                    finished[layer] = symbol
            if sym_last:
                for layer in range(LAYERS):
                    if layer not in layers:
                        self.partitions[layer].regress.leave()
                self.close_symbol(bank_id, bank, layers, finished)
        if sym_last:
            self.symbol_tones.append(0 if self.in_force is None else self.banks[self.in_force].config.tones)

        if slot_last and self.pending is not None:
            self.in_force = self.pending
            self.pending = None
            self.events.append(("switch", self.sets_total(), self.in_force))

    def close_symbol(self, bank_id, bank, layers, finished):
        messages = []
        for layer in layers:
            symbol = finished[layer]
            if symbol.bank_id != bank_id:
                raise AssertionError("layer %d sum_ bank differs from the pool's" % layer)
            messages.append(symbol.message)
        config = bank.config
        phase = self.pool.step(messages, config.count, config.kp, config.ki)
        for layer in layers:
            self.outputs[layer].extend(self.partitions[layer].broadcast(phase, self.derotation))
        self.symbols.append({
            "bank": bank_id,
            "config": config,
            "symbol_index": finished[layers[0]].symbol_index,
            "layers": layers,
            "messages": messages,
            "slopes": [finished[layer].slope for layer in layers],
            "differences": [finished[layer].differences for layer in layers],
            "sums": [finished[layer].u for layer in layers],
            "phase": phase,
            "set": self.sets_total(),
        })
