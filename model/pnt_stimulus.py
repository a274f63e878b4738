"""Detector-side stimulus for the Turkana-PNT cases."""

import numpy

import pnt_model as model

PILOT_LEVEL = 6000
QPSK_LEVEL = 6000
QAM16_LEVEL = 2200


def slope_units(degrees_per_tone):
    """Slope in the model's units (2^-16 binary-angle LSB a tone)."""
    return degrees_per_tone / 360.0 * 2.0 ** 32


class StreamBuilder:
    """Builds the eight detector streams and remembers what was sent on every forwarded beat.

    The builder follows the bank rules itself so that it can place pilots for the configuration
    in force. The model then decides independently, and the generator compares the two.
    """

    def __init__(self, seed, phase, noise=60.0, noise_limit=None):
        self.rng = numpy.random.default_rng(seed)
        self.noise = noise
        self.noise_limit = noise_limit
        self.phase = phase
        self.slopes = list(self.rng.uniform(-0.05, 0.05, model.LAYERS))
        self.streams = [[] for _ in range(model.LAYERS)]
        self.sent = [[] for _ in range(model.LAYERS)]
        self.symbols = []
        self.notes = []
        self.in_force = None
        self.pending = None
        self.symbol_index = 0
        self.symbol_count = 0
        self.slot_count = 0
        self.sets = 0
        self.split = None
        self.reset_point = None
        self.ready_steps = []
        self.symbol_starts = []
        self.paused = False

    # Configuration beats

    def note(self, text, beat=None):
        """Record a line for the case summary, tagged with the current set and a layer 0 beat."""
        if beat is None:
            beat = len(self.streams[0])
        self.notes.append("set %6d, layer 0 beat %6d: %s" % (self.sets, beat, text))

    def config_beat(self, layer, word):
        """One beat with tone index 2047 carrying a 32-bit word."""
        self.streams[layer].append((model.wrap16(word >> 16), model.wrap16(word), model.CONFIG_TONE, 0, 0))

    def packet(self, config=None, words=None, unused_bits=False, label=""):
        """Append a packet on layer 0 and note the outcome that the builder expects."""
        if words is None:
            words = model.packet_words(config, unused_bits)
        beat = len(self.streams[0])
        for word in words:
            self.config_beat(0, word)
        parsed, reason = model.parse_packet(words)
        if words[0] != model.SYNC_WORD:
            self.note("packet without its sync word, every word dropped by the idle parser", beat)
            return
        if reason is None and self.pending is not None:
            reason = "bank pending"
        if reason is None:
            self.pending = parsed
            outcome = "accepted"
        else:
            outcome = "rejected (%s)" % reason
        described = parsed.describe() if parsed is not None else "words " + " ".join("%08X" % w for w in words)
        self.note("packet%s %s: %s" % (" (" + label + ")" if label else "", outcome, described), beat)

    def stray(self, layer, word):
        """Configuration beat on a layer other than 0 (consumed and dropped)."""
        self.config_beat(layer, word)

    # Tones

    def modulation(self, count):
        """Random QPSK or 16QAM values for count tones."""
        if self.rng.random() < 0.5:
            levels = numpy.array([-QPSK_LEVEL, QPSK_LEVEL])
        else:
            levels = numpy.array([-3, -1, 1, 3]) * QAM16_LEVEL
        return self.rng.choice(levels, count) + 1j * self.rng.choice(levels, count)

    def symbol(self, tones, slot_last=False, fixed=None, turned=None):
        """Append one symbol of tones 0 to tones-1 on every layer; fixed maps a position to a received (re, im),
        turned maps a position to an extra turn of the received value in binary-angle units."""
        config = self.in_force
        indices = numpy.arange(tones)
        pilots = {}
        if config is not None and config.carries_pilots(self.symbol_index):
            bits = model.pilot_bits(config.seed, self.symbol_index, config.count)
            for i, tone in enumerate(config.pilot_tones()):
                pilots[tone] = bits[i]
        pivot = config.center() / 2.0 if config is not None else tones / 2.0
        self.symbol_starts.append(len(self.streams[0]))
        phase = self.phase(self.symbol_count)
        active = config.layers() if config is not None else []

        for layer in range(model.LAYERS):
            values = self.modulation(tones)
            for position, tone in enumerate(indices):
                if tone in pilots:
                    c0, c1 = pilots[tone]
                    values[position] = PILOT_LEVEL * ((-1 if c0 else 1) + 1j * (-1 if c1 else 1))
            noise = self.rng.normal(0.0, self.noise, tones) + 1j * self.rng.normal(0.0, self.noise, tones)
            if self.noise_limit is not None:
                noise = (numpy.clip(noise.real, -self.noise_limit, self.noise_limit)
                         + 1j * numpy.clip(noise.imag, -self.noise_limit, self.noise_limit))
            angle = numpy.radians(phase + self.slopes[layer] * (indices - pivot))
            # Noise goes in before the rotation so that runs differing only in phase see the same noise.
            received = (values + noise) * numpy.exp(1j * angle)
            for position, units in (turned or {}).items():
                received[position] *= numpy.exp(2j * numpy.pi * units / 65536.0)
            for position, value in (fixed or {}).items():
                received[position] = complex(*value)
                values[position] = received[position] * numpy.exp(-1j * angle[position])
            re = numpy.clip(numpy.rint(received.real), -32768, 32767).astype(int)
            im = numpy.clip(numpy.rint(received.imag), -32768, 32767).astype(int)
            for position, tone in enumerate(indices):
                last = position == tones - 1
                beat = (int(re[position]), int(im[position]), int(tone), int(last), int(last and slot_last))
                if position == 0 and self.paused:
                    beat += (1,)
                self.streams[layer].append(beat)
            if layer in active:
                self.sent[layer].extend(values.tolist())

        if config is not None:
            self.symbols.append({
                "config": config,
                "symbol_index": self.symbol_index,
                "phase": phase,
                "pilots": bool(pilots),
            })
        self.paused = False
        self.symbol_count += 1
        self.sets += tones
        self.symbol_index = min(self.symbol_index + 1, 15)
        if slot_last:
            self.symbol_index = 0
            self.slot_count += 1
            if self.pending is not None:
                self.in_force = self.pending
                self.pending = None

    def slot(self, tones, symbols, packets=None, lengths=None, fixed=None, turned=None):
        """Append a slot; packets maps a symbol number to a list of (config, options) sent before it.

        lengths, when given, lists the tone count of every symbol and replaces tones and symbols. fixed and
        turned map a symbol number to the received values and turns that symbol() takes.
        """
        if lengths is None:
            lengths = [tones] * symbols
            shape = "%d symbol%s of %d tones" % (symbols, "" if symbols == 1 else "s", tones)
        else:
            shape = "symbols of %s tones" % ", ".join(str(length) for length in lengths)
        config = self.in_force
        state = config.describe() if config is not None else "none, every beat dropped"
        self.notes.append("sets %6d to %6d: slot %d, %s, bank in force: %s"
                          % (self.sets, self.sets + sum(lengths) - 1, self.slot_count, shape, state))
        for number, length in enumerate(lengths):
            for packet_config, options in (packets or {}).get(number, []):
                self.packet(packet_config, **options)
            self.symbol(length, slot_last=number == len(lengths) - 1, fixed=(fixed or {}).get(number),
                        turned=(turned or {}).get(number))

    def pause(self):
        """Flag the first beat of the next symbol on every layer. The bench stops the whole stream ahead of it
        until every decoder port has been quiet for long enough that each layer sees a pause."""
        self.paused = True
        self.note("pause of the whole stream ahead of the next set")

    def split_here(self):
        """Remember the current place of every stream, where the reset run cuts segment 1 from the mid segment."""
        self.split = [len(stream) for stream in self.streams], self.sets

    def reset_after(self, beat, edges):
        """The bench pulls rst_n low so that the first edge to sample it low comes edges after the det_ handshake
        of layer 0's beat number beat, counted over the whole stream."""
        if self.split is None or not self.split[0][0] <= beat < len(self.streams[0]) or not 1 <= edges <= 0xFFF:
            raise ValueError("reset point out of range")
        self.reset_point = beat, edges
        self.notes.append("layer 0 beat %6d, %d edge%s after its handshake: reset asserted"
                          % (beat, edges, "" if edges == 1 else "s"))

    # Decoder backpressure

    def ready_step(self, beat, layers, mode, delay=1, high=0, low=0, cycles=0):
        """The layers take a dec_ready pattern delay edges after the det_ handshake of layer 0's beat number beat.

        mode is "high", "low", "alternate" (high edges then low edges) or "random" (high percent ready). A
        step with cycles set ends after that many edges, when the layers return to high.
        """
        if (not 1 <= delay <= 0xFFF or not 0 <= beat < 1 << 20 or not 0 <= cycles < 1 << 20 or not 0 < layers < 256
                or not 0 <= high < 256 or not 0 <= low < 256):
            raise ValueError("ready step out of range")
        if mode == "alternate" and (high < 1 or low < 1):
            raise ValueError("an alternating step needs high and low counts")
        self.ready_steps.append({"beat": beat, "delay": delay, "layers": layers, "mode": mode,
                                 "high": high, "low": low, "cycles": cycles})
        pattern = {"high": "high", "low": "low", "alternate": "high for %d edges and low for %d in turn" % (high, low),
                   "random": "high at random, %d%% of edges" % high}[mode]
        span = " for %d edges" % cycles if cycles else ""
        self.notes.append("layer 0 beat %6d, %d edge%s after its handshake: dec_ready of layers 0x%02X %s%s"
                          % (beat, delay, "" if delay == 1 else "s", layers, pattern, span))

    def lead_in(self, tones=12):
        """One-symbol slot that the join drops while the first packet waits for a slot boundary."""
        self.slot(tones, 1)
