#!/usr/bin/env python3
"""Write unit test vectors for the datapath units from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pnt_model as model  # noqa: E402


def field(value, bits):
    """Two's complement bit pattern of value in the given width."""
    return value & ((1 << bits) - 1)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_folder(folder, inputs, input_digits, expected, expected_digits):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "count.hex"), [len(inputs)], 8)
    write_hex(os.path.join(folder, "input.hex"), inputs, input_digits)
    write_hex(os.path.join(folder, "expected.hex"), expected, expected_digits)


def corrupt(expected, rng, valid_bit=None, data_bit=0):
    """Flip one bit of one expected value, to show that a bench catches it."""
    candidates = range(len(expected))
    if valid_bit is not None:
        candidates = [index for index in candidates if expected[index] >> valid_bit & 1]
    index = rng.choice(candidates)
    expected[index] ^= 1 << data_bit
    return index


# rotator: every angle, for one width

def rotator_vectors(width, rng):
    angles = list(range(65536))
    expected = []
    for angle in angles:
        cos, sin = model.rotator(model.wrap16(angle), width)
        expected.append(field(cos, 32) << 32 | field(sin, 32))
    return angles, expected


# vectoring CORDIC: corners, small vectors, every magnitude

def cordic_vectors(count, rng):
    full = [-65536, -65535, -32768, -1, 0, 1, 32767, 65535, 65536]
    pairs = [(re, im) for re in full for im in full]
    pairs += [(re, im) for re in range(-4, 5) for im in range(-4, 5)]
    pairs += [(re, 1) for re in full] + [(re, -1) for re in full]
    while len(pairs) < count:
        magnitude = 1 << rng.randrange(18)
        re = rng.randrange(-magnitude, magnitude)
        im = rng.randrange(-magnitude, magnitude)
        pairs.append((max(-65536, min(65536, re)), max(-65536, min(65536, im))))
    inputs = [field(re, 18) << 32 | field(im, 18) for re, im in pairs]
    expected = [field(model.cordic_vector(re, im), 16) for re, im in pairs]
    return inputs, expected


# complex multiplier: corners, phasors from the rotator, random operands

def cmul_vectors(width, count, rng):
    top = (1 << (width - 1)) - 1
    tone_corners = [-32768, -32767, -1, 0, 1, 32767]
    phasor_corners = [-top - 1, -top, -1, 0, 1, top, model.rotator_gain(width)]
    cases = [(re, im, cos, sin) for re in tone_corners for im in tone_corners
             for cos in phasor_corners for sin in phasor_corners]
    while len(cases) < count:
        re = rng.randrange(-32768, 32768)
        im = rng.randrange(-32768, 32768)
        if rng.random() < 0.5:
            cos, sin = model.rotator(rng.randrange(-32768, 32768), width)
        else:
            cos = rng.randrange(-top - 1, top + 1)
            sin = rng.randrange(-top - 1, top + 1)
        cases.append((re, im, cos, sin))
    inputs = [field(re, 16) << 64 | field(im, 16) << 48 | field(cos, 24) << 24 | field(sin, 24)
              for re, im, cos, sin in cases]
    expected = []
    for re, im, cos, sin in cases:
        out_re, out_im = model.cmul(re, im, cos, sin, width)
        expected.append(field(out_re, 16) << 16 | field(out_im, 16))
    return inputs, expected


# QPSK strip: every sign pattern with corner tones, then random tones

def strip_vectors(count, rng):
    # the (-32768, -32768) pilot first: with c0 = 1 one part is +65,536, the top of the 18-bit range
    cases = [(-32768, -32768, bits) for bits in range(4)]
    corners = [-32768, -32767, -1, 0, 1, 32767]
    cases += [(re, im, bits) for re in corners for im in corners for bits in range(4)]
    while len(cases) < count:
        cases.append((rng.randrange(-32768, 32768), rng.randrange(-32768, 32768), rng.randrange(4)))
    inputs = [bits << 32 | field(re, 16) << 16 | field(im, 16) for re, im, bits in cases]
    expected = []
    for re, im, bits in cases:
        out_re, out_im = model.qpsk_strip(re, im, bits & 1, bits >> 1)
        expected.append(field(out_re, 18) << 32 | field(out_im, 18))
    return inputs, expected


# Gold sequence: loads at symbol starts, pilots advancing, some long runs, resets

def pilot_gen_vectors(count, rng):
    stimulus = []
    expected = []
    state = (1, 0)
    while len(stimulus) < count:
        seed = rng.choice([0, model.GOLD_MASK, rng.randrange(1 << 31)])
        symbol_index = rng.randrange(16)
        run = rng.choice([4, 16, 64, 600])
        for step in range(run):
            reset = int(rng.random() < 0.002)
            load = int(step == 0 or rng.random() < 0.01)
            advance = int(rng.random() < (0.9 if run == 600 else 0.3))
            now = model.gold_start(seed, symbol_index) if load else state
            c0, c1 = model.gold_bits(now)
            expected.append(c1 << 1 | c0)
            stimulus.append(seed << 8 | symbol_index << 3 | advance << 2 | load << 1 | reset)
            state = model.gold_advance(now) if advance else now
            if reset:
                state = (1, 0)
    return stimulus, expected


# regression: a cycle-by-cycle stimulus and the outputs expected in every cycle

REGRESS_INPUTS = [("reset", 1), ("angle_valid", 1), ("angle", 16), ("acc_valid", 1), ("acc_d", 17),
                  ("acc_residue", 21), ("acc_index", 8), ("acc_last_pilot", 1), ("sym_end", 1),
                  ("sym_m", 4), ("count_n", 9), ("recip_count", 25), ("slope_gain", 26), ("slope_shift", 5),
                  ("angle_first", 1), ("angle_rejoin", 1), ("tone_valid", 1)]
REGRESS_OUTPUTS = [("d_valid", 1), ("d", 17), ("sum_valid", 1), ("sum_count", 9), ("sum_phase", 16),
                   ("slope_valid", 1), ("slope", 24)]
REF_LATENCY = 2
SUM_LATENCY = 2
SLOPE_LATENCY = 12
SYMBOL_SPACING = 8
FIRST_PILOT_HOLD = 4
QUARTER_TURN = 0x4000

# Gaps without a tone between symbols: (kind, shortest, longest). A gap of 1,024 cycles or more is a
# pause, one of 1,023 is not, and a broken gap carries one tone in its middle.
GAPS = (("pause", model.PAUSE_CYCLES, model.PAUSE_CYCLES), ("pause", model.PAUSE_CYCLES + 1, 1400),
        ("short", model.PAUSE_CYCLES - 1, model.PAUSE_CYCLES - 1), ("broken", 1100, 2000))


def pack(fields, values):
    word = 0
    offset = 0
    for name, bits in fields:
        word |= field(values.get(name, 0), bits) << offset
        offset += bits
    return word


def idle_cycle(rng):
    """A cycle without accumulation; the symbol constants carry noise."""
    return {
        "acc_d": rng.randrange(1 << 17), "acc_residue": rng.randrange(1 << 21), "acc_index": rng.randrange(256),
        "acc_last_pilot": rng.randrange(2), "sym_m": rng.randrange(16), "count_n": rng.randrange(512),
        "recip_count": rng.randrange(1 << 25), "slope_gain": rng.randrange(1 << 26),
        "slope_shift": rng.randrange(32),
    }


def regress_symbol(rng, stats):
    """Cycles of one symbol at the accumulation stage."""
    roll = rng.random()
    if roll < 0.4:
        count = rng.randrange(1, 9)
    elif roll < 0.85:
        count = rng.randrange(9, 65)
    else:
        count = rng.randrange(65, 257)
    recip = model.ceil_div(1 << 24, count) if rng.random() < 0.85 else rng.randrange(1 << 25)
    if rng.random() < 0.6:
        _, shift, gain = model.slope_constants(count, rng.randrange(4, 24))
    else:
        shift, gain = rng.randrange(32), rng.randrange(1 << 26)
    constants = {"sym_m": rng.randrange(1, 15), "count_n": count, "recip_count": recip,
                 "slope_gain": gain, "slope_shift": shift}
    indices = list(range(count))
    roll = rng.random()
    if roll < 0.05:
        indices = []
        stats["no_pilots"] += 1
    elif roll < 0.15:
        indices = sorted(rng.sample(indices, rng.randrange(len(indices) + 1)))
        stats["partial"] += 1
    elif roll < 0.2:
        indices = indices[rng.randrange(len(indices) + 1):]
        stats["late_start"] += 1
    residue_bits = rng.choice([8, 12, 16, 20, 21])
    cycles = []
    for index in indices:
        for _ in range(rng.choice([0, 0, 0, 1, 2, 3])):
            cycles.append(dict(idle_cycle(rng), **constants))
        cycles.append(dict(constants, acc_valid=1, acc_d=rng.randrange(1 << 17),
                           acc_residue=rng.randrange(-(1 << (residue_bits - 1)), 1 << (residue_bits - 1)),
                           acc_index=index, acc_last_pilot=int(index == count - 1)))
    if cycles and rng.random() < 0.3:
        cycles[-1]["sym_end"] = 1
    else:
        for _ in range(rng.randrange(0, 8)):
            cycles.append(dict(idle_cycle(rng), **constants))
        cycles.append(dict(idle_cycle(rng), sym_end=1, **constants))
    return cycles


def regress_angles(stimulus, rng):
    """Angle stage inputs. A first pilot comes at least FIRST_PILOT_HOLD cycles after the previous angle,
    as the input stage's hold gives, and one opens the angle stream in the cycle after every reset.
    tone_valid is high with every angle and in some other cycles, and low through every gap."""
    # A symbol's mean adds its first pilot's angle or the reference, as that pilot chose. In the
    # partition the hold keeps the next symbol's first pilot at least two cycles behind the last
    # pilot's accumulation. Here the two stages are driven apart, so no first pilot comes within a
    # cycle of an accumulation that can close a symbol, and the mean takes the angle and mode from
    # before that window whichever cycle reads them.
    # In the partition a pilot's angle leaves the CORDIC some cycles after its tone, so the first
    # angle after a gap comes 2 to 24 cycles after the gap ends.
    closing = set()
    quiet = set()
    for cycle, inputs in enumerate(stimulus):
        if inputs.get("reset"):
            quiet.update(range(cycle - FIRST_PILOT_HOLD + 1, cycle))
        elif inputs.get("acc_valid") and inputs["acc_index"] == inputs["count_n"] - 1:
            closing.update((cycle - 1, cycle, cycle + 1))
        if inputs.get("gap") and not stimulus[cycle + 1].get("gap"):
            quiet.update(range(cycle + 1, cycle + 1 + rng.randint(2, 24)))
    last_angle = -FIRST_PILOT_HOLD
    opened = False
    after_gap = False
    for cycle, inputs in enumerate(stimulus):
        valid = rng.random() < 0.5
        first = rng.random() < 0.3
        if inputs.get("reset") or cycle in quiet or inputs.get("gap"):
            valid = False
            opened = opened and not inputs.get("reset")
            if inputs.get("gap"):
                after_gap = rng.random() < 0.8
        elif not opened or after_gap:
            valid = True
            first = True
        if first and (cycle - last_angle < FIRST_PILOT_HOLD or cycle in closing):
            first = False
        if valid and not first and (not opened or after_gap):
            valid = False
        inputs["angle_valid"] = int(valid)
        inputs["angle"] = rng.randrange(65536)
        inputs["angle_first"] = int(first if valid else rng.random() < 0.3)
        inputs["angle_rejoin"] = int(rng.random() < 0.2)
        inputs["tone_valid"] = int(valid or (not inputs.get("gap") and rng.random() < 0.3))
        if valid:
            last_angle = cycle
            opened = opened or first
            after_gap = False

    # A tone on each side of every gap, so that its length alone decides whether it is a pause
    for cycle, inputs in enumerate(stimulus):
        if inputs.get("gap") and not stimulus[cycle - 1].get("gap"):
            length = next(n for n in range(cycle, len(stimulus)) if not stimulus[n].get("gap")) - cycle
            stimulus[cycle - 1]["tone_valid"] = 1
            stimulus[cycle + length]["tone_valid"] = 1
            if inputs["gap"] == "broken":
                stimulus[cycle + length // 2]["tone_valid"] = 1


def regress_gap(rng, stats):
    """Idle cycles with no tone and no angle, most of them long enough to be a pause."""
    kind, shortest, longest = rng.choice(GAPS)
    stats["gaps_" + kind] += 1
    return [dict(idle_cycle(rng), gap=kind) for _ in range(rng.randint(shortest, longest))]


def first_pilot_angle(rng, previous_first, stats):
    """Angle of a first pilot. Random angles put the pilot within a quarter turn of the previous
    closed symbol's first pilot only half the time, and on the edges of that range almost never."""
    roll = rng.random()
    if roll < 0.3:
        return rng.randrange(65536)
    if roll < 0.45:
        stats["quarter_turn_edges"] += 1
        offset = rng.choice([-QUARTER_TURN - 1, -QUARTER_TURN, QUARTER_TURN - 1, QUARTER_TURN])
    else:
        offset = rng.randrange(-QUARTER_TURN, QUARTER_TURN)
    return model.wrap16(previous_first + offset) & 0xFFFF


def regress_vectors(count, rng):
    stats = {"symbols": 0, "no_pilots": 0, "partial": 0, "late_start": 0, "reference_moves": 0, "first_pilots": 0,
             "from_reference": 0, "chained": 0, "untrusted_near": 0, "quarter_turn_edges": 0, "first_at_move": 0,
             "rejoins": 0, "rejoins_trusted": 0, "reference_far_first": 0,
             "d_beyond_16_bits": 0, "slope_saturated": 0, "scaled_saturated": 0, "resets": 0,
             "gaps_pause": 0, "gaps_short": 0, "gaps_broken": 0, "first_pilots_paused": 0, "moved": 0,
             "moved_far": 0}
    stimulus = [idle_cycle(rng) for _ in range(3)]
    last_end = -SYMBOL_SPACING
    last_pilot = -FIRST_PILOT_HOLD
    while stats["symbols"] < count:
        cycles = regress_symbol(rng, stats)
        while len(stimulus) + len(cycles) - 1 - last_end < SYMBOL_SPACING:
            cycles.insert(0, idle_cycle(rng))

        # The first pilot's hold also keeps the accumulations of two symbols that many cycles apart
        # in the partition. A mean one cycle after another would read the reference before it moves.
        pilots = [number for number, cycle in enumerate(cycles) if cycle.get("acc_valid")]
        if pilots:
            for _ in range(last_pilot + FIRST_PILOT_HOLD - len(stimulus) - pilots[0]):
                cycles.insert(0, idle_cycle(rng))
            last_pilot = len(stimulus) + max(number for number, cycle in enumerate(cycles) if cycle.get("acc_valid"))
        stimulus += cycles
        last_end = len(stimulus) - 1
        stats["symbols"] += 1
        for _ in range(rng.choice([0, 0, 1, 2, 5])):
            stimulus.append(idle_cycle(rng))
        if rng.random() < 0.04:
            stimulus += regress_gap(rng, stats)
        if rng.random() < 0.002:
            for _ in range(rng.randrange(1, 4)):
                stimulus.append(dict(idle_cycle(rng), reset=1))
    # a reset in the middle of a symbol, and one in the cycle after a last pilot
    for cycle in (len(stimulus) // 3, next(c for c in range(len(stimulus) // 2, len(stimulus))
                                          if stimulus[c].get("acc_last_pilot") and stimulus[c].get("acc_valid")) + 1):
        stimulus[cycle] = dict(stimulus[cycle], reset=1)
    stimulus += [idle_cycle(rng) for _ in range(SLOPE_LATENCY + 2)]

    # Pilots that reach the accumulation stage within three cycles of a reset are dropped, because in
    # the partition no pilot of the new symbol can have passed the angle stage by then.
    for cycle, inputs in enumerate(stimulus):
        if inputs.get("reset"):
            for after in range(cycle + 1, min(cycle + 4, len(stimulus))):
                stimulus[after]["acc_valid"] = 0
    regress_angles(stimulus, rng)

    # The reference, its first pilot f and the trust move together REF_LATENCY cycles after the
    # accumulation that closes a symbol, and a first pilot with angle_rejoin clears the trust at
    # once. paused follows the RTL cycle by cycle: a gap of PAUSE_CYCLES without tone_valid sets
    # it and every angle clears it. A trusted symbol takes its differences from the reference as
    # its first pilot found it, which matters here only, because the stages are driven apart.
    regress = model.Regress()
    reference = 0
    trusted = False
    previous_first = 0
    idle = 0
    paused = False
    centre = 0
    first_reference = 0
    reference_moves = {}
    events = {}
    expected = []
    first_angle = 0
    first_cycle = None
    from_reference = False
    previous = 0
    # The sum_ message takes the reference as the symbol's own pilots left it: each pilot, a
    # cycle after its accumulation, sets it to the new mean or to the reference then standing.
    symbol_phase = 0
    phase_updates = {}
    captures = {}
    for cycle, inputs in enumerate(stimulus):
        pause_seen = paused
        if inputs.get("reset"):
            idle = 0
            paused = False
        else:
            paused = not inputs["angle_valid"] and (paused or idle >= model.PAUSE_CYCLES)
            idle = 0 if inputs["tone_valid"] else min(idle + 1, model.PAUSE_CYCLES)
        moved = cycle in reference_moves
        if moved:
            reference, trusted, previous_first = reference_moves.pop(cycle)
        if cycle in phase_updates:
            update = phase_updates.pop(cycle)
            symbol_phase = reference if update is None else update
        if cycle in captures:
            events.setdefault(captures.pop(cycle), {}).update(sum_phase=symbol_phase)
        outputs = events.pop(cycle, {})
        expected.append(pack(REGRESS_OUTPUTS, outputs))
        if inputs.get("reset"):
            stats["resets"] += 1
            regress = model.Regress()
            events = {}
            reference_moves = {cycle + 1: (0, False, 0)}
            phase_updates = {cycle + 1: 0}
            captures = {}
            first_cycle = None
            from_reference = False
            continue
        if inputs.get("acc_valid"):
            if inputs["acc_index"] == inputs["count_n"] - 1 and (first_cycle is None or first_cycle > cycle - 2):
                raise AssertionError("cycle %d: a symbol can close without a first pilot since reset" % cycle)
            regress.ref = reference
            regress.first_angle = first_angle
            regress.from_ref = from_reference
            regress.accumulate(model.wrap(inputs["acc_d"], 17), model.wrap(inputs["acc_residue"], 21),
                               inputs["acc_index"], inputs["count_n"], inputs["recip_count"])
            phase_updates[cycle + 1] = None
            if inputs["acc_index"] == inputs["count_n"] - 1 and regress.seen == inputs["count_n"]:
                reference_moves[cycle + REF_LATENCY] = (regress.ref, True, first_angle)
                phase_updates[cycle + 1] = regress.ref
                stats["reference_moves"] += 1
        if inputs["angle_valid"]:
            if inputs["angle_first"]:
                if pause_seen and rng.random() < 0.8:
                    inputs["angle"] = rng.randrange(65536)
                elif rng.random() < 0.7:
                    inputs["angle"] = first_pilot_angle(rng, previous_first, stats)
                    stats["untrusted_near"] += int(not trusted)
                first_angle = inputs["angle"]
                first_cycle = cycle
                regress.trusted = trusted
                if inputs["angle_rejoin"]:
                    stats["rejoins"] += 1
                    stats["rejoins_trusted"] += int(trusted)
                    regress.leave()
                    trusted = regress.trusted
                from_reference = regress.trusts(first_angle)
                first_reference = reference
                centre = 0
                if from_reference and pause_seen:
                    centre = model.wrap16(first_angle - previous_first)
                    stats["moved"] += 1
                    stats["moved_far"] += int(model.far_from(centre, 0))
                stats["first_pilots_paused"] += int(pause_seen)
                stats["reference_far_first"] += int(from_reference and model.far_from(first_angle, previous_first))
                stats["first_pilots"] += 1
                stats["from_reference" if from_reference else "chained"] += 1
                stats["first_at_move"] += int(moved and trusted)
            if from_reference:
                d = model.centred_difference(inputs["angle"], first_reference, centre)
            elif inputs["angle_first"]:
                d = 0
            else:
                d = model.wrap(previous + model.wrap16(inputs["angle"] - first_angle - previous), 17)
                stats["d_beyond_16_bits"] += int(d != model.wrap16(d))
            previous = d
            events.setdefault(cycle + 1, {}).update(d_valid=1, d=d)
        if inputs.get("sym_end"):
            if regress.seen > 0:
                product = model.wrap(regress.u * inputs["slope_gain"], 62)
                scaled = product >> (35 - inputs["slope_shift"])
                stats["scaled_saturated"] += int(scaled != model.saturate(scaled, 32))
            captures[cycle + 1] = cycle + SUM_LATENCY
            seen, _ = regress.end_symbol(inputs["sym_m"], inputs["slope_gain"], inputs["slope_shift"])
            stats["slope_saturated"] += int(seen > 0 and abs(regress.slope) >= (1 << 23) - 1)
            events.setdefault(cycle + SUM_LATENCY, {}).update(sum_valid=1, sum_count=seen)
            events.setdefault(cycle + SLOPE_LATENCY, {}).update(slope_valid=1, slope=regress.slope)
    inputs = [pack(REGRESS_INPUTS, cycle) for cycle in stimulus]
    print("regress: " + ", ".join("%s %d" % item for item in stats.items()))
    return inputs, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["rotator", "cmul", "cordic", "strip", "pilot_gen", "regress"])
    parser.add_argument("folder")
    parser.add_argument("--width", type=int, default=model.ROT_WIDTH)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    if args.unit == "rotator":
        inputs, expected = rotator_vectors(args.width, rng)
        digits = (4, 16)
    if args.unit == "cordic":
        inputs, expected = cordic_vectors(args.count, rng)
        digits = (16, 4)
    if args.unit == "cmul":
        inputs, expected = cmul_vectors(args.width, args.count, rng)
        digits = (20, 8)
    if args.unit == "strip":
        inputs, expected = strip_vectors(args.count, rng)
        digits = (9, 16)
    if args.unit == "pilot_gen":
        inputs, expected = pilot_gen_vectors(args.count, rng)
        digits = (10, 1)
    if args.unit == "regress":
        inputs, expected = regress_vectors(args.count, rng)
        digits = (35, 18)
    if args.corrupt:
        if args.unit == "regress":
            index = corrupt(expected, rng, valid_bit=18, data_bit=28)
        else:
            index = corrupt(expected, rng)
        print("corrupted expected value %d" % index)
    write_folder(args.folder, inputs, digits[0], expected, digits[1])
    print("%s: %d vectors in %s" % (args.unit, len(inputs), args.folder))


if __name__ == "__main__":
    main()
