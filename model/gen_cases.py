#!/usr/bin/env python3
"""Generate the Turkana-PNT test cases and run the model's self-checks."""

import argparse
import itertools
import math
import os
import random
import sys

import numpy

import pnt_model as model
from pnt_stimulus import PILOT_LEVEL, StreamBuilder, slope_units

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# Runs

def run_workload():
    builder = StreamBuilder(101, noise=60.0, phase=lambda n: 20.0 + 2.0 * n)
    first = model.Config(396, 6, 12, 32, 0x3FFF, 0xFF, 0x2A5F01, kp=224, ki=48)
    second = model.Config(396, 2, 8, 48, 0x0155, 0xFF, 0x13579BD, kp=192, ki=32)
    third = model.Config(396, 4, 16, 24, 0x0249, 0xFF, 0x7FEDCBA, kp=240, ki=64)
    builder.packet(first)
    builder.lead_in()
    builder.slot(396, 10)
    builder.packet(second)
    builder.slot(396, 10)
    builder.slot(396, 10, packets={2: [(third, {})]})
    builder.slot(396, 10)
    return [builder]


def run_long_short():
    builder = StreamBuilder(202, phase=lambda n: -30.0 + 1.5 * n)
    long_slot = model.Config(1584, 5, 12, 132, 0x3FFF, 0xFF, 0x0BADF00, kp=224, ki=48)
    short_slot = model.Config(24, 2, 4, 5, 0x3FFF, 0xFF, 0x1234567, kp=224, ki=48)
    medium_slot = model.Config(40, 1, 6, 6, 0x3FFF, 0xFF, 0x2345678, kp=224, ki=48)
    tiny_slot = model.Config(12, 1, 4, 3, 0x3FFF, 0xFF, 0x3456789, kp=224, ki=48)
    builder.packet(long_slot)
    builder.lead_in()
    builder.slot(1584, 2, packets={1: [(short_slot, {})]})
    builder.slot(24, 8, packets={4: [(medium_slot, {})]})
    builder.slot(40, 6, packets={3: [(tiny_slot, {})]})
    builder.slot(12, 8)
    return [builder]


def run_bank_switch():
    builder = StreamBuilder(303, phase=lambda n: 45.0 - 1.0 * n)
    first = model.Config(132, 2, 8, 16, 0x3FFF, 0x7F, 0x0F0F0F0, kp=224, ki=48)
    second = model.Config(132, 5, 12, 10, 0x1555, 0xFF, 0x5A5A5A5, kp=160, ki=16)
    third = model.Config(132, 0, 4, 32, 0x3FFF, 0xBF, 0x3C3C3C3, kp=255, ki=80)
    fourth = model.Config(132, 3, 6, 20, 0x2AAA, 0xFF, 0x6969696, kp=200, ki=40)
    builder.packet(first)
    builder.lead_in()
    builder.slot(132, 8, packets={4: [(second, {})]})
    builder.slot(132, 8, packets={4: [(third, {})]})
    builder.packet(fourth)
    builder.slot(132, 8)
    builder.slot(132, 8)
    return [builder]


def wrap180_phase(n):
    return 160.0 + 2.0 * n if n < 21 else 202.0 - 2.0 * (n - 21)


def run_wrap180():
    builder = StreamBuilder(404, noise=400.0, phase=wrap180_phase)
    config = model.Config(132, 4, 8, 16, 0x3FFF, 0xFF, 0x1A2B3C4, kp=224, ki=48)
    builder.packet(config)
    builder.lead_in()
    for _ in range(3):
        builder.slot(132, 14)
    return [builder]


def run_dense():
    builder = StreamBuilder(505, phase=lambda n: 10.0 + 3.0 * n)
    wide = model.Config(1024, 2, 4, 256, 0x3FFF, 0xFF, 0x4D2C1B0, kp=224, ki=48)
    full = model.Config(1584, 0, 7, 227, 0x3FFF, 0xFF, 0x0C0FFEE, kp=224, ki=48)
    builder.packet(wide)
    builder.lead_in()
    builder.slot(1024, 3, packets={1: [(full, {})]})
    rejected = [
        (full.replace(spacing=3), {"label": "s = 3"}),
        (full.replace(spacing=6, count=257), {"label": "N = 257"}),
        (full.replace(first=10), {"label": "last pilot at tone 1592"}),
    ]
    builder.slot(1584, 2, packets={1: rejected})
    builder.slot(1584, 1)
    return [builder]


def run_stall():
    builder = StreamBuilder(606, phase=lambda n: 5.0 + 0.7 * n)
    config = model.Config(12, 1, 4, 3, 0x2B6C, 0xFF, 0x1F2E3D4, kp=224, ki=48)
    builder.packet(config)
    builder.lead_in()

    # Long enough for the random backpressure to stack three symbols behind a refused
    # output many times on every layer, so that each phase queue entry and slope record
    # is found holding a value while a newer one arrives.
    for _ in range(48):
        builder.slot(12, 14)
    return [builder]


def run_reset():
    first = StreamBuilder(707, phase=lambda n: -60.0 + 2.5 * n)
    config = model.Config(132, 3, 8, 16, 0x3FFF, 0xFF, 0x2468ACE, kp=224, ki=48)
    first.packet(config)
    first.lead_in()
    first.slot(132, 7)
    first.slot(132, 7)
    first.split_here()
    first.slot(132, 7)

    second = StreamBuilder(708, phase=lambda n: 40.0 - 2.0 * n)
    restart = model.Config(132, 1, 10, 12, 0x1FFF, 0xEF, 0x7531ECA, kp=208, ki=40)
    second.packet(restart)
    second.slot(132, 7)
    second.slot(132, 7)
    second.slot(132, 7)
    return [first, second]


def run_cfg_errors():
    builder = StreamBuilder(808, phase=lambda n: 100.0 - 1.0 * n)
    first = model.Config(264, 3, 8, 32, 0x3FFF, 0xFF, 0x0ACE123, kp=224, ki=48)
    second = model.Config(264, 1, 12, 20, 0x1111, 0xF0, 0x0BEE456, kp=192, ki=24)
    third = model.Config(264, 0, 4, 64, 0x3FFF, 0x0F, 0x0DEF789, kp=240, ki=64)
    refused = model.Config(264, 7, 9, 20, 0x3FFF, 0xFF, 0x0FACADE, kp=128, ki=16)
    three_layers = model.Config(264, 3, 8, 32, 0x3FFF, 0x07, 0x0C0DE42, kp=255, ki=64)

    builder.note("three words other than the sync word while the parser is idle, dropped")
    for word in (0x12345678, 0xC0F10001, 0x0000FFFF):
        builder.config_beat(0, word)
    builder.packet(first, unused_bits=True, label="with every unused bit set")
    for layer in range(1, model.LAYERS):
        builder.stray(layer, 0xC0F10000 + layer)
    builder.note("one configuration beat on each of layers 1 to 7, dropped")
    builder.lead_in()

    bad_check = model.packet_words(second)
    bad_check[6] ^= 0x00010000
    errors = [
        (None, {"words": bad_check, "label": "bad check word"}),
        (second.replace(tones=11), {"label": "T = 11"}),
        (second.replace(tones=1585), {"label": "T = 1585"}),
        (second.replace(count=0), {"label": "N = 0"}),
        (second.replace(spacing=2), {"label": "s = 2"}),
        (second.replace(active=0), {"label": "active mask 0"}),
        (None, {"words": model.packet_words(second)[1:]}),
    ]
    builder.slot(264, 6, packets={2: errors, 4: [(second, {})]})
    builder.slot(264, 6, packets={2: [(third, {})], 3: [(refused, {"label": "while a bank is pending"})]})
    builder.slot(264, 6, packets={3: [(three_layers, {})]})

    # Three layers pool with RL = 21846, so a total of -3k (k = 1 to 4) puts the scaled
    # total within 8 of a carry out of the low product half. Small differences between the
    # layers' phases make such totals common.
    builder.slot(264, 14)
    builder.stray(7, 0xC0F10000)
    builder.note("a configuration beat on layer 7 after the last tone")

    strays = random.Random(808)
    for layer in range(1, model.LAYERS):
        for _ in range(3):
            position = strays.randrange(len(builder.streams[layer]))
            builder.streams[layer].insert(position, (0x1111 * layer, -layer, model.CONFIG_TONE, 0, 0))
    builder.notes.append("three more configuration beats at random places in each of layers 1 to 7, dropped")
    return [builder]


def run_rotate(rotation=25.7):
    builder = StreamBuilder(909, phase=lambda n: rotation * n)
    config = model.Config(264, 4, 8, 32, 0x3FFF, 0xFF, 0x5EED5EE, kp=240, ki=96)
    builder.packet(config)
    builder.lead_in()
    builder.slot(264, 14)
    builder.slot(264, 14)
    return [builder]


def run_strip_corner():
    builder = StreamBuilder(1010, phase=lambda n: 5.0 + 1.0 * n)
    first = model.Config(24, 0, 4, 6, 0x0001, 0xFF, 0x2468ACE, kp=128, ki=0)
    second = first.replace(seed=0x2468ACC)
    corner = {0: {0: (-32768, -32768)}}

    # Pilot 0 of symbol 0 has c0 = 1 under both seeds, with c1 = 1 and then 0, so the strip
    # gives +65,536 in r_re and then in r_im.
    for config, c1 in ((first, 1), (second, 0)):
        if model.pilot_bits(config.seed, 0, 1)[0] != (1, c1):
            raise AssertionError("strip_corner: seed 0x%07X does not give pilot bits (1, %d)" % (config.seed, c1))

    builder.packet(first)
    builder.lead_in()
    builder.note("tone 0 of the next symbol is (-32768, -32768) on every layer")
    builder.slot(24, 6, packets={3: [(second, {})]}, fixed=corner)
    builder.note("tone 0 of the next symbol is (-32768, -32768) on every layer")
    builder.slot(24, 6, fixed=corner)
    return [builder]


def run_mask_stall():
    builder = StreamBuilder(1111, phase=lambda n: 30.0 + 1.0 * n)
    first = model.Config(12, 0, 4, 3, 0x3FFF, 0x01, 0x1357246, kp=192, ki=32)
    second = first.replace(active=0xFE)
    builder.packet(first)
    builder.lead_in()

    # Layer 0 still owes the pool the old bank's last symbol while the new bank's layers go on.
    # The stall must start within a few cycles of one set, so the run repeats the switch with
    # the stall starting 3 to 7 edges after that set's handshake.
    for delay in range(3, 8):
        builder.slot(12, 1)
        builder.slot(None, None, packets={0: [(second, {})]}, lengths=[300, 12])
        last = len(builder.streams[0]) - 1
        builder.ready_step(last - 6, 0x01, "low", delay=delay, cycles=2500)
        for number in range(6):
            builder.slot(12, 3, packets={1: [(first, {})]} if number == 5 and delay < 7 else None)
    return [builder]


def units_to_degrees(units):
    return units * 360.0 / 65536.0


def run_phase180():
    builder = StreamBuilder(1212, noise=100.0, noise_limit=300.0, phase=lambda n: 180.0)
    builder.slopes = [units_to_degrees(8 if layer % 2 == 0 else -8) for layer in range(model.LAYERS)]
    config = model.Config(600, 3, 24, 24, 0x3FFF, 0xFF, 0x180180, kp=255, ki=0)
    builder.packet(config)
    builder.lead_in()
    builder.slot(600, 6)
    builder.slot(600, 6)
    return [builder]


def idle_phase(n):
    return min(36.0 * max(n - 1, 0), 180.0)


def run_phase180_idle():
    builder = StreamBuilder(1313, noise=100.0, noise_limit=300.0, phase=idle_phase)
    builder.slopes = [units_to_degrees(8 if layer % 2 == 0 else -8) for layer in range(model.LAYERS)]
    four = model.Config(600, 3, 24, 24, 0x3FFF, 0x0F, 0x180181, kp=255, ki=0)
    eight = four.replace(active=0xFF)
    builder.packet(four)
    builder.lead_in()
    builder.slot(600, 6)
    builder.slot(600, 3, packets={1: [(eight, {})]})
    builder.slot(600, 6)
    return [builder]


READY_PATTERNS = (("alternate", 1, 1), ("alternate", 1, 2), ("alternate", 2, 1), ("random", 50, 0))


def run_ready_toggle():
    builder = StreamBuilder(1414, phase=lambda n: 12.0 + 0.5 * n)
    short = model.Config(24, 0, 4, 2, 0x0001, 0xFF, 0x0D0D0D0, kp=192, ki=32)
    cases = [(pattern, tones) for pattern in READY_PATTERNS for tones in (40, 60, 85)]
    builder.packet(short.replace(tones=cases[0][1]))
    builder.lead_in()
    # The packet's seven configuration beats hold every layer for seven cycles, which lets the
    # backlogs drain. It goes in while the decoders still refuse, so that the eight symbols
    # with every decoder ready run back to back into the 24-tone slot.
    for number, ((mode, high, low), tones) in enumerate(cases):
        builder.slot(tones, 48, packets={1: [(short, {})]})
        starts = builder.symbol_starts[-48:]
        builder.ready_step(starts[0], 0xFF, mode, high=high, low=low)
        builder.ready_step(starts[40], 0xFF, "high")
        packets = {}
        if number + 1 < len(cases):
            packets = {5: [(short.replace(tones=cases[number + 1][1]), {})]}
        builder.slot(24, 10, packets=packets)
    return [builder]


def run_short_first():
    builder = StreamBuilder(1515, phase=lambda n: -20.0 + 1.0 * n)
    builder.slopes = [0.05 if layer % 2 == 0 else -0.05 for layer in range(model.LAYERS)]
    config = model.Config(120, 2, 12, 9, 0x3FFF, 0xFF, 0x5F1E57, kp=192, ki=32)
    builder.packet(config)
    builder.lead_in()
    builder.slot(120, 3)
    builder.slot(None, None, lengths=[50, 120, 120, 120])
    builder.slot(120, 3)
    return [builder]


def run_phase_steps():
    builder = StreamBuilder(1616, phase=lambda n: 121.5 * n)
    layouts = [model.Config(48, 0, 4, 12, 0x3FFF, 0xFF, 0x0AB1200, kp=255, ki=0),
               model.Config(48, 1, 5, 9, 0x3FFF, 0xFF, 0x0AB1201, kp=255, ki=0),
               model.Config(48, 2, 4, 7, 0x3FFF, 0xFF, 0x0AB1202, kp=255, ki=0),
               model.Config(48, 3, 6, 7, 0x3FFF, 0xFF, 0x0AB1203, kp=255, ki=0)]
    builder.packet(layouts[0])
    builder.lead_in()

    # Each packet goes in after the slot's first symbol, so that its seven beats on layer 0
    # break only one pair of symbols out of eight.
    for following in layouts[1:] + [None]:
        builder.slot(48, 8, packets={1: [(following, {})]} if following else None)
    return [builder]


def run_reset_residue():
    first = StreamBuilder(1717, phase=lambda n: 12.0 * n)
    few = model.Config(132, 3, 16, 8, 0x3FFF, 0xFF, 0x0E5E7A1, kp=224, ki=48)
    first.packet(few)
    first.lead_in()
    first.slot(132, 4)
    first.split_here()
    first.slot(132, 7)

    # The reset comes 20 edges into symbol 3 of the mid slot, after the residue store has written
    # words 0 to 7. The bank after it reads 16 words a symbol, so a count of written words kept
    # through the reset would add the stale read data to words 0 to 7 only, and that offset does
    # not cancel in the slope sum.
    first.reset_after(first.symbol_starts[-4], 20)

    second = StreamBuilder(1718, phase=lambda n: -25.0 + 3.0 * n)
    many = model.Config(132, 2, 8, 16, 0x3FFF, 0xFF, 0x0E5E7A2, kp=224, ki=48)
    if not few.count < many.count:
        raise AssertionError("reset_residue: the bank after the reset must carry more pilots than the one before")
    second.packet(many)
    second.lead_in()
    second.slot(132, 4)
    second.slot(132, 4)
    return [first, second]


BACKLOG_SYMBOLS = 160
BACKLOG_MIN_STEP = 0.05


def backlog_slopes(number):
    """Slope of every layer in symbol number, in degrees a tone, with the sign turning from one symbol to the next."""
    sign = 1 if number % 2 == 0 else -1
    return [sign * (0.1 + 0.04 * ((number + layer) % 5)) for layer in range(model.LAYERS)]


def run_slope_backlog():
    builder = StreamBuilder(1919, noise=30.0, phase=lambda n: 10.0 + 1.5 * n)
    config = model.Config(12, 1, 4, 3, 0x3FFF, 0xFF, 0x05107E5, kp=192, ki=32)
    builder.packet(config)
    builder.lead_in()

    # Every symbol is a slot of its own, so each slope estimate stands alone. The symbols are short
    # because the acceptance rule lets a later slope arrive ahead of an earlier symbol's start only
    # while little output is owed. From symbol 12 on the decoders stop for 80 edges in every 120.
    for number in range(BACKLOG_SYMBOLS):
        builder.slopes = backlog_slopes(number)
        builder.slot(12, 1)
        if number == 12:
            builder.ready_step(builder.symbol_starts[-1], 0xFF, "alternate", high=40, low=80)
    return [builder]


WIDE_SLOPES = (30, 50, 62, 70, 90)
LONG_SLOPES = (15, 25)
RESET_SLOPE = 70


def layer_slopes(units):
    """Slope of units a tone on odd layers and -units on even ones, in degrees a tone."""
    return [units_to_degrees(units if layer % 2 else -units) for layer in range(model.LAYERS)]


def run_wide_slope():
    builder = StreamBuilder(2020, noise=100.0, noise_limit=300.0, phase=lambda n: 0.0)
    short = model.Config(600, 3, 24, 24, 0x3FFF, 0xFF, 0x51093E, kp=255, ki=0)
    long = model.Config(1584, 0, 24, 66, 0x3FFF, 0xFF, 0x51093F, kp=255, ki=0)
    builder.packet(short)
    builder.lead_in()

    # Each slope gets a slot to settle and a slot that the self-check measures. The first pilot
    # lies 276 tones from the pilots' centre at T = 600 and 780 at T = 1,584, so above 59 and 21
    # units a tone it is a quarter turn or more from the symbol's mean phase.
    for units in WIDE_SLOPES:
        builder.slopes = layer_slopes(units)
        builder.slot(600, 6)
        builder.slot(600, 6, packets={1: [(long, {})]} if units == WIDE_SLOPES[-1] else None)
    for units in LONG_SLOPES:
        builder.slopes = layer_slopes(units)
        builder.slot(1584, 6)
        builder.slot(1584, 6)
    return [builder]


def run_reset_slope():
    first = StreamBuilder(2121, noise=100.0, noise_limit=300.0, phase=lambda n: 0.0)
    first.slopes = layer_slopes(RESET_SLOPE)
    config = model.Config(600, 3, 24, 24, 0x3FFF, 0xFF, 0x70A5E7, kp=255, ki=0)
    first.packet(config)
    first.lead_in()
    first.slot(600, 6)
    first.slot(600, 6)
    first.split_here()
    first.slot(600, 1)
    first.reset_after(first.symbol_starts[-1], 20)

    second = StreamBuilder(2122, noise=100.0, noise_limit=300.0, phase=lambda n: 180.0)
    second.slopes = layer_slopes(RESET_SLOPE)
    second.packet(config)
    second.lead_in()
    second.slot(600, 6)
    second.slot(600, 6)
    return [first, second]


TWO_PILOT_SLOPES = (30, 50, 62, 70)


def run_two_pilot_slope():
    builder = StreamBuilder(2222, noise=100.0, noise_limit=300.0, phase=lambda n: 0.0)
    config = model.Config(600, 3, 552, 2, 0x3FFF, 0xFF, 0x2B1107, kp=255, ki=0)
    builder.packet(config)
    builder.lead_in()

    # The two pilots lie 552 tones apart, so above 59 units a tone the second is more than half
    # a turn from the first and a chain from the first pilot takes it a whole turn the wrong way.
    for units in TWO_PILOT_SLOPES:
        builder.slopes = layer_slopes(units)
        for _ in range(3):
            builder.slot(600, 6)
    return [builder]


FAR_PILOT = 12
FAR_TURN = 32408


def run_far_pilot():
    builder = StreamBuilder(2323, noise=100.0, noise_limit=300.0, phase=lambda n: 0.0)
    builder.slopes = layer_slopes(30)
    config = model.Config(600, 3, 24, 24, 0x3FFF, 0xFF, 0x0FA4F1, kp=255, ki=0)
    builder.packet(config)
    builder.lead_in()
    builder.slot(600, 6)
    builder.slot(600, 6)
    tone = config.pilot_tones()[FAR_PILOT]
    builder.note("pilot %d (tone %d) of symbol 2 of the next slot is turned by %d units on every layer"
                 % (FAR_PILOT, tone, FAR_TURN))
    builder.slot(600, 6, turned={2: {tone: FAR_TURN}})
    return [builder]


RETURN_SYMBOLS = 4


def return_phase(n):
    """0 up to symbol 12, then 9 degrees more a symbol up to 180."""
    return min(9.0 * max(n - 12, 0), 180.0)


def run_idle_return():
    builder = StreamBuilder(2424, noise=100.0, noise_limit=300.0, phase=return_phase)
    builder.slopes = [units_to_degrees(8 if layer % 2 == 0 else -8) for layer in range(model.LAYERS)]
    eight = model.Config(600, 3, 24, 24, 0x3FFF, 0xFF, 0x1D7E08, kp=255, ki=0)
    four = eight.replace(active=0x0F)
    builder.packet(eight)
    builder.lead_in()
    builder.slot(600, 6)
    builder.slot(600, 6, packets={1: [(four, {})]})

    # Layers 4 to 7 keep the reference and first pilot of their last symbol at 0 degrees while
    # layers 0 to 3 follow the phase round to 180.
    for _ in range(4):
        builder.slot(600, 5)
    builder.slot(600, 5)
    builder.slot(600, 5, packets={1: [(eight, {})]})
    builder.slot(600, RETURN_SYMBOLS)
    return [builder]


IDLE_SLOPE_CASES = ((90, 50), (90, 70), (90, 85), (70, 85))
IDLE_SLOPE_SYMBOLS = 40
IDLE_TURN_SYMBOLS = 10


def run_idle_slope():
    builder = StreamBuilder(2525, noise=100.0, noise_limit=300.0, phase=lambda n: 0.0)
    eight = model.Config(600, 3, 24, 24, 0x3FFF, 0xFF, 0x1D5107, kp=255, ki=0)
    four = eight.replace(active=0x0F)
    builder.packet(eight)
    builder.lead_in()

    # Layers 4 to 7 sit out while the phase turns by less than a quarter turn, so their first
    # pilots come back within a quarter turn of where they left. Their pilots lie up to 136
    # degrees from the pilots' centre, so the reference they left with wraps the far ones.
    start = 0.0
    for units, turn in IDLE_SLOPE_CASES:
        builder.slopes = layer_slopes(units)
        builder.phase = lambda n, start=start: start
        builder.slot(600, 6)
        builder.slot(600, 6)
        builder.slot(600, 1, packets={0: [(four, {})]})
        first = builder.symbol_count
        builder.phase = lambda n, start=start, turn=turn, first=first: \
            start + turn * min(n - first + 1, IDLE_TURN_SYMBOLS) / IDLE_TURN_SYMBOLS
        for _ in range(4):
            builder.slot(600, 5)
        builder.slot(600, 1, packets={0: [(eight, {})]})
        builder.slot(600, 6)
        start += turn
    return [builder]


FAR_PILOTS = {0: 18204, 12: 32408}
FAR_SYMBOL = 2


def run_far_pilots():
    builder = StreamBuilder(2626, noise=100.0, noise_limit=300.0, phase=lambda n: 0.0)
    builder.slopes = layer_slopes(30)
    config = model.Config(600, 3, 24, 24, 0x3FFF, 0xFF, 0x0FA4F2, kp=255, ki=0)
    builder.packet(config)
    builder.lead_in()
    builder.slot(600, 6)
    builder.slot(600, 6)
    tones = config.pilot_tones()
    builder.note("pilots %s (tones %s) of symbol 2 of the next slot are turned by %s units on every layer"
                 % (" and ".join(str(i) for i in FAR_PILOTS), " and ".join(str(tones[i]) for i in FAR_PILOTS),
                    " and ".join("%d" % turn for turn in FAR_PILOTS.values())))
    builder.slot(600, 6, turned={FAR_SYMBOL: {tones[i]: turn for i, turn in FAR_PILOTS.items()}})
    return [builder]


PAUSE_STEPS = ((30, 100), (30, 150), (30, 170), (60, 120), (90, 100), (90, 60))
PAUSE_TWO_PILOT_SLOPES = (30, 50, 62, 70)
PAUSE_LEAD_SYMBOLS = 2
PAUSE_SYMBOLS = 4


def run_pause_step():
    builder = StreamBuilder(2727, noise=100.0, noise_limit=300.0, phase=lambda n: 0.0)
    config = model.Config(600, 3, 24, 24, 0x3FFF, 0xFF, 0x5A05E0, kp=255, ki=0)
    two = model.Config(600, 3, 552, 2, 0x3FFF, 0xFF, 0x5A05E1, kp=255, ki=0)
    builder.packet(config)
    builder.lead_in()

    # The common phase steps across each pause. Pilots of these slopes lie up to 136 degrees from
    # their centre, so after most steps some of them are more than half a turn from the reference
    # of the last symbol before the pause. Every pause costs the bench about 2,700 cycles, and the
    # slots are short to keep the run within the bench's time budget.
    start = 0.0
    for number, (units, step) in enumerate(PAUSE_STEPS):
        builder.slopes = layer_slopes(units)
        builder.phase = lambda n, start=start: start
        builder.slot(600, PAUSE_LEAD_SYMBOLS)
        builder.slot(600, PAUSE_LEAD_SYMBOLS)
        start += step
        builder.phase = lambda n, start=start: start
        builder.pause()
        builder.slot(600, PAUSE_SYMBOLS, packets={1: [(two, {})]} if number == len(PAUSE_STEPS) - 1 else None)

    # Two pilots 552 tones apart, with the phase unchanged across the pause
    for units in PAUSE_TWO_PILOT_SLOPES:
        builder.slopes = layer_slopes(units)
        builder.slot(600, PAUSE_LEAD_SYMBOLS)
        builder.slot(600, PAUSE_LEAD_SYMBOLS)
        builder.pause()
        builder.slot(600, PAUSE_SYMBOLS)
    return [builder]


def slope_steps(top):
    """Smallest slope difference, in degrees a tone, between two symbols in a row on one layer."""
    smallest = None
    for layer in range(model.LAYERS):
        slopes = [symbol["slopes"][symbol["layers"].index(layer)] for symbol in top.symbols if layer in symbol["layers"]]
        for this, following in zip(slopes, slopes[1:]):
            step = abs(following - this) * 360.0 / 2.0 ** 32
            smallest = step if smallest is None else min(smallest, step)
    return smallest


RUNS = {
    "workload": (run_workload,
                 "Sustained load: all eight layers back to back over four slots of ten 396-tone symbols, "
                 "with a configuration packet between slots 1 and 2 and another inside slot 3. The common "
                 "phase ramps by 2 degrees a symbol. The decoder is always ready. The bench prints "
                 "FIGURE loop_latency_cycles and FIGURE tones_per_cycle from this run."),
    "long_short": (run_long_short,
                   "Symbol-length changes at slot boundaries: two 1,584-tone symbols then eight of 24 tones "
                   "(the long-then-short latency case), then six of 40 tones and eight of 12. Each new "
                   "configuration is sent inside the slot before it. Every symbol's latency is checked against 64."),
    "bank_switch": (run_bank_switch,
                    "Configuration banks: pattern, gains and active mask change at three slot boundaries under full "
                    "load. Layer 7 is idle from reset until slot 2 activates it, layer 6 is inactive in slot 3 "
                    "only. The fourth packet arrives right after the slot 2 boundary, so the idle bank still "
                    "has symbols in flight and the parser must wait for the pool to close them. The bench should "
                    "stall one layer's decoder across the slot 2 to slot 3 boundary."),
    "wrap180": (run_wrap180,
                "Common phase ramping from 160 to 202 degrees and back to 160 at 2 degrees a symbol, with "
                "about 2.7 degrees of noise on every pilot. No derotated symbol may come out negated."),
    "dense": (run_dense,
              "Densest pilot patterns: s = 4 and N = 256 over 1,024 tones, then T = 1,584, k0 = 0, s = 7 and "
              "N = 227 with pilots in adjacent symbols. Three packets with s = 3, N = 257 and a pilot past "
              "the tone count are rejected, and the configuration stays unchanged through slot 3."),
    "stall": (run_stall,
              "Shortest symbols: 48 slots of fourteen 12-tone symbols, with symbols 0, 1, 4, 7, 10 and 12 of each "
              "slot carrying no pilots. The bench holds one layer's dec_ready low for 2,000 cycles and applies "
              "random backpressure on every decoder."),
    "reset": (run_reset,
              "Reset in traffic. Segment 1 runs to completion. The bench then feeds the mid segment and asserts "
              "reset part way through it, in the middle of a slot. Segment 2 starts from the reset state "
              "with a packet and a whole slot that must be dropped."),
    "cfg_errors": (run_cfg_errors,
                   "Configuration errors: words other than the sync word while idle, a packet with every unused "
                   "bit set (accepted), configuration beats on layers 1 to 7, a bad check word, fields out of range, "
                   "a packet without its sync word, and a valid packet refused because a bank is pending. "
                   "A last slot of fourteen pilot symbols pools three layers only, so that the scaled total "
                   "often comes within 8 of a carry out of its low half."),
    "rotate": (run_rotate,
               "Every symbol of two 14-symbol slots carries pilots and the common phase turns 25.7 degrees a "
               "symbol. The slope estimate must be unaffected by the rotation."),
    "strip_corner": (run_strip_corner,
                     "QPSK strip at full scale: in the first slot after the bank takes force, tone 0 of symbol 0 is "
                     "the pilot (-32768, -32768) with c0 = 1 on every layer, so one part of the stripped pilot is "
                     "+65,536. The next slot repeats it under a second seed, with c1 = 0 in place of 1. Only symbol 0 "
                     "of a slot carries pilots."),
    "mask_stall": (run_mask_stall,
                   "Change of active mask under a decoder stall: layer 0 alone is active in the first bank, layers "
                   "1 to 7 in the second. The first bank's last slot holds a 300-tone symbol and a 12-tone one, and "
                   "six slots of three 12-tone symbols follow back to back. Layer 0's dec_ready goes low for 2,500 "
                   "edges from the third to seventh edge after the handshake of the set six sets before the first "
                   "bank's last set (ready.hex), one switch for each, five switches in all. Every symbol must come "
                   "out once and in order."),
    "phase180": (run_phase180,
                 "Common phase of 180 degrees from reset: two slots of six 600-tone symbols on all eight layers, "
                 "with a slope of +8 or -8 units a tone about the pilots' centre and noise of up to 300 units. "
                 "The derotation must hold from the first symbol."),
    "phase180_idle": (run_phase180_idle,
                      "Layers joining at 180 degrees: layers 0 to 3 alone are active while the common phase turns "
                      "from 0 to 180 degrees and stays there, then a packet makes all eight layers active. Layers 4 to "
                      "7 start with the reference they had at reset, half a turn from the pilots."),
    "ready_toggle": (run_ready_toggle,
                     "Refusals meeting last tones: forty symbols of 40, 60 or 85 tones back to back while every "
                     "dec_ready is high one edge and low the next (then 1 high and 2 low, 2 high and 1 low, and 50% "
                     "at random), eight more with every dec_ready high, and a slot of ten 24-tone symbols, twelve "
                     "times over. The packet for the 24-tone slot comes after the first symbol of the long slot. "
                     "The first 24-tone symbols must meet the loop latency limit (ready.hex)."),
    "short_first": (run_short_first,
                    "Short first symbol: a slot of three 120-tone symbols writes every residue word, then a slot "
                    "opens with a 50-tone symbol that carries pilots 0 to 3 only, and its later symbols of 120 tones "
                    "must start pilots 4 to 8 from 0."),
    "phase_steps": (run_phase_steps,
                    "Phase steps between symbols: four slots of eight 48-tone symbols on all eight layers, back to "
                    "back with the decoders always ready, while the common phase steps 121.5 degrees from one "
                    "symbol to the next. The slots put the first pilot on tone 0, 1, 2 and 3 in turn, so that the "
                    "next symbol's first pilot, a third of a turn from the symbol's own, reaches the regression a "
                    "few cycles after the symbol's last tone, before its sum_ message leaves (k0 = 0 to 2) or after "
                    "it (k0 = 3). Each symbol's mean phase must still be formed from the base that its own first "
                    "pilot chose."),
    "reset_residue": (run_reset_residue,
                      "Reset with residue words written: segment 1 runs four symbols under a bank of 8 pilots. "
                      "The mid segment is a slot of seven symbols, and the reset comes 20 edges into its symbol 3 "
                      "(reset_point.hex). Segment 2 starts from the reset state under a bank of 16 pilots, whose "
                      "first pilot symbol must start every residue word from 0."),
    "slope_backlog": (run_slope_backlog,
                      "Queued slopes: 160 one-symbol slots of 12 tones on all eight layers, with the slope's sign "
                      "turning from one symbol to the next. From symbol 12 every decoder is high for 40 edges and "
                      "low for 80 (ready.hex), so that symbols wait in the symbol buffer with their slopes stored "
                      "while later slopes arrive."),
    "wide_slope": (run_wide_slope,
                   "Wide phase slopes in steady tracking: all eight layers with the common phase held at 0, noise "
                   "of up to 300 units and a slope of +S units a tone about the pilots' centre on odd layers and -S "
                   "on even ones. Two slots of six 600-tone symbols (k0 = 3, s = 24, N = 24) for each S of 30, 50, "
                   "62, 70 and 90, then two slots of six 1,584-tone symbols (k0 = 0, s = 24, N = 66) for each S of "
                   "15 and 25. The first pilot lies within a quarter turn of the symbol's mean phase at S = 30 and "
                   "50 (600 tones) and 15 (1,584 tones), and a quarter turn or more from it in the other cases. The "
                   "derotated data tones must stay at the noise level."),
    "reset_slope": (run_reset_slope,
                    "Wide slope after a reset: 600-tone symbols (k0 = 3, s = 24, N = 24) with a slope of +70 units a "
                    "tone on odd layers and -70 on even ones. Segment 1 holds the common phase at 0 over two slots of "
                    "six symbols, the mid segment is a one-symbol slot with the reset 20 edges into it "
                    "(reset_point.hex), and segment 2 repeats segment 1 from the reset state at 180 degrees. The "
                    "derotated data tones must stay at the noise level from the first symbol."),
    "two_pilot_slope": (run_two_pilot_slope,
                        "Two pilots a symbol under a wide slope: all eight layers with 600-tone symbols, pilots on "
                        "tones 3 and 555 only (k0 = 3, s = 552, N = 2), the common phase held at 0, noise of up to "
                        "300 units and a slope of +S units a tone about the pilots' centre on odd layers and -S on "
                        "even ones. Three slots of six symbols for each S of 30, 50, 62 and 70. From S = 62 the "
                        "pilots lie more than half a turn apart. The derotated data tones of the third slot of each "
                        "S must stay at the noise level."),
    "far_pilot": (run_far_pilot,
                  "One pilot far off: all eight layers with 600-tone symbols (k0 = 3, s = 24, N = 24), the common "
                  "phase held at 0, noise of up to 300 units and a slope of +30 units a tone on odd layers and -30 "
                  "on even ones. After two slots of six symbols, pilot 12 (tone 291) of symbol 2 of the third slot "
                  "arrives turned by 32,408 units on every layer. That pilot may move its layer's mean phase by "
                  "its own share of the error, 1/24, and the symbols after it must stay at the noise level."),
    "idle_return": (run_idle_return,
                    "Layers back from idling: all eight layers track a common phase of 0 for two slots of six "
                    "600-tone symbols (k0 = 3, s = 24, N = 24), with a slope of +8 or -8 units a tone and noise of "
                    "up to 300 units. Layers 0 to 3 alone are then active while the phase turns 9 degrees a symbol "
                    "over four slots of five symbols and stays at 180 degrees for two more. A packet then makes all "
                    "eight layers active, and layers 4 to 7 come back with a reference half a turn from the "
                    "pilots. Every symbol of the last slot of four must stay at the noise level."),
    "idle_slope": (run_idle_slope,
                   "Layers back from idling under a wide slope: all eight layers with 600-tone symbols (k0 = 3, "
                   "s = 24, N = 24), noise of up to 300 units and a slope of +S units a tone on odd layers and -S on "
                   "even ones. Four parts follow one another in one stream, for S and a turn D of 90 and 50, 90 and "
                   "70, 90 and 85, and 70 and 85 degrees. The common phase starts at 0, and each part has two slots "
                   "of six symbols at the phase where the part before left it, then layers 0 to 3 alone while the common phase turns by D over ten symbols and stays there for "
                   "ten more, in slots of five. A packet then makes all eight layers active, and every symbol of "
                   "the next slot of six must stay at the noise level. Layers 4 to 7 come back with their first "
                   "pilots within a quarter turn of where they left and their far pilots more than half a turn "
                   "from the reference that they left with. Each packet rides on a one-symbol slot."),
    "far_pilots": (run_far_pilots,
                   "Two pilots far off: all eight layers with 600-tone symbols (k0 = 3, s = 24, N = 24), the common "
                   "phase held at 0, noise of up to 300 units and a slope of +30 units a tone on odd layers and -30 "
                   "on even ones. After two slots of six symbols, symbol 2 of the third slot arrives with pilot 0 "
                   "(tone 3) turned by 18,204 units and pilot 12 (tone 291) by 32,408 units on every layer. Each "
                   "of them may move its layer's mean phase and slope by its own share of its error, and the later "
                   "symbols of the slot must stay within what those shares leave in the slot's residue words."),
    "pause_step": (run_pause_step,
                   "Common phase steps across pauses of the stream: all eight layers with 600-tone symbols (k0 = 3, "
                   "s = 24, N = 24), noise of up to 300 units and a slope of +S units a tone about the pilots' centre "
                   "on odd layers and -S on even ones. Six parts follow one another in one stream, for S and a step "
                   "D of 30 and 100, 30 and 150, 30 and 170, 60 and 120, 90 and 100, and 90 and 60 degrees. Each "
                   "part has two slots of two symbols at the common phase where the part before left it (0 for the "
                   "first), then a pause, then a slot of four symbols with the common phase stepped by D. A packet "
                   "in that last slot brings in a bank of two pilots on tones 3 and 555 (s = 552, N = 2), and for "
                   "each S of 30, 50, 62 and 70 two slots of two symbols, a pause and a slot of four follow at an "
                   "unchanged common phase. The first beat after each pause carries the pause flag (bit 50) on "
                   "every layer, and the bench holds every layer there until every decoder port has been quiet for "
                   "2,000 cycles. Every symbol of the slot after each pause must stay at the noise level."),
}


RESET_RUNS = ("reset", "reset_residue", "reset_slope")


# Case files

def beat_word(beat):
    re, im, tone, sym_last, slot_last = beat[:5]
    return ((im & 0xFFFF) | (re & 0xFFFF) << 16 | tone << 32 | sym_last << 48 | slot_last << 49
            | int(model.beat_pause(beat)) << 50)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_segment(folder, prefix, counts_name, inputs, outputs):
    for layer in range(model.LAYERS):
        write_lines(os.path.join(folder, "%s_l%d.hex" % (prefix[0], layer)), map(beat_word, inputs[layer]), 16)
        write_lines(os.path.join(folder, "%s_l%d.hex" % (prefix[1], layer)), map(beat_word, outputs[layer]), 16)
    counts = [len(beats) for beats in inputs] + [len(beats) for beats in outputs]
    write_lines(os.path.join(folder, counts_name), counts, 8)


READY_MODES = {"high": 0, "low": 1, "alternate": 2, "random": 3}


def ready_word(step):
    return (step["beat"] | step["delay"] << 20 | step["layers"] << 32 | READY_MODES[step["mode"]] << 40
            | step["high"] << 44 | step["low"] << 52 | step["cycles"] << 60)


def write_run_files(folder, builder, symbol_tones):
    """Bank tone count of every input symbol of segment 1, and the decoder pattern if the run has one."""
    write_lines(os.path.join(folder, "symbol_tones.hex"), symbol_tones, 4)
    path = os.path.join(folder, "ready.hex")
    if builder.ready_steps:
        write_lines(path, map(ready_word, builder.ready_steps), 20)
    elif os.path.exists(path):
        os.remove(path)


def simulate(builder, width, **options):
    """Run the model on a builder's streams and hold its outputs against what the builder sent."""
    top = model.TopModel(width, **options).run(builder.streams)
    compare(builder, top)
    return top


def compare(builder, top):
    for layer in range(model.LAYERS):
        if len(top.outputs[layer]) != len(builder.sent[layer]):
            raise AssertionError("layer %d: model forwards %d beats, stimulus expects %d"
                                 % (layer, len(top.outputs[layer]), len(builder.sent[layer])))
    if len(top.symbols) != len(builder.symbols):
        raise AssertionError("model closes %d symbols, stimulus expects %d" % (len(top.symbols), len(builder.symbols)))
    for closed, sent in zip(top.symbols, builder.symbols):
        if closed["config"].describe() != sent["config"].describe() or closed["symbol_index"] != sent["symbol_index"]:
            raise AssertionError("bank or symbol index differs at set %d" % closed["set"])


def describe_top(top, builder):
    lines = []
    for event in top.events:
        if event[0] == "accepted":
            lines.append("  set %6d: packet accepted into bank %d (%s)" % (event[1], event[2], event[3].describe()))
        elif event[0] == "rejected":
            lines.append("  set %6d: packet rejected (%s)" % (event[1], event[2]))
        elif event[0] == "pause":
            lines.append("  set %6d: pause ahead of the set" % event[1])
        else:
            lines.append("  set %6d: bank %d takes force" % (event[1], event[2]))
    lines.append("  tone sets dropped %d, forwarded %d, symbols closed by the pool %d"
                 % (top.sets_dropped, top.sets_forwarded, len(top.symbols)))
    lines.append("  symbols with pilots %d, without pilots %d"
                 % (sum(1 for s in builder.symbols if s["pilots"]), sum(1 for s in builder.symbols if not s["pilots"])))
    lines.append("  pooled symbols within 8 of a carry out of the scale product's low half %d" % pool_carry_corners(top))
    lines.append("  words dropped by the idle parser %d, configuration beats dropped on layers 1 to 7: %s"
                 % (top.idle_words, " ".join(str(count) for count in top.stray_beats[1:])))
    return lines


def pool_carry_corners(top):
    """Pooled symbols whose total * RL has low half 65528 or more, so an error of up to 8 in the
    scale product's low bits changes the pooled phase."""
    corners = 0
    for symbol in top.symbols:
        valid = [phase for seen, phase in symbol["messages"] if seen == symbol["config"].count]
        if len(valid) > 1:
            total = model.wrap(sum(model.wrap16(phase - valid[0]) for phase in valid), 19)
            if (total * model.ceil_div(65536, len(valid))) & 0xFFFF >= 65528:
                corners += 1
    return corners


def far_steps(top):
    """Layer-symbols, by the next symbol's first pilot tone, whose next symbol has its mean phase a quarter
    turn or more from theirs."""
    steps = {}
    for this, following in zip(top.symbols, top.symbols[1:]):
        first = following["config"].first
        steps.setdefault(first, [0, 0])
        for layer, (seen, phase) in zip(this["layers"], this["messages"]):
            if layer not in following["layers"]:
                continue
            position = following["layers"].index(layer)
            steps[first][0] += int(model.far_from(following["messages"][position][1], phase))
            steps[first][1] += 1
    return steps


def segment_text(title, builder, top, parts):
    lines = [title]
    lines += ["  " + note for note in builder.notes]
    lines.append("Model decisions:")
    lines += describe_top(top, builder)
    for label, inputs, outputs in parts:
        lines.append("Beats per layer%s (input / expected output):" % label)
        lines.append("  " + "  ".join("l%d %d/%d" % (layer, len(inputs[layer]), len(outputs[layer]))
                                      for layer in range(model.LAYERS)))
    return lines


def generate(name, width, root):
    function, purpose = RUNS[name]
    segments = function()
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    text = ["Run %s (ROT_WIDTH %d)" % (name, width), "", purpose, ""]

    if name in RESET_RUNS:
        first, second = segments
        top = simulate(first, width)
        beats, split_set = first.split
        inputs = [stream[:count] for stream, count in zip(first.streams, beats)]
        inputs_mid = [stream[count:] for stream, count in zip(first.streams, beats)]
        segment_top = model.TopModel(width).run(inputs)
        outputs = segment_top.outputs
        outputs_mid = [full[len(head):] for full, head in zip(top.outputs, outputs)]
        write_segment(folder, ("in", "out"), "counts.hex", inputs, outputs)
        write_segment(folder, ("in_mid", "out_mid"), "counts_mid.hex", inputs_mid, outputs_mid)
        write_run_files(folder, first, segment_top.symbol_tones)
        path = os.path.join(folder, "reset_point.hex")
        if first.reset_point:
            beat, edges = first.reset_point
            write_lines(path, [beat - beats[0] | edges << 20], 8)
        elif os.path.exists(path):
            os.remove(path)
        text += segment_text("Segment 1 (in_l*, out_l*, counts.hex) and mid segment (in_mid_l*, out_mid_l*, "
                             "counts_mid.hex), one stream cut before set %d:" % split_set,
                             first, top, [(" in segment 1", inputs, outputs), (" in the mid segment", inputs_mid, outputs_mid)])
        text += ["", "The mid segment continues the same stream with one more slot under the same bank. Outputs "
                 "seen before the reset must be a prefix of out_mid_l*."]
        if first.reset_point:
            text.append("reset_point.hex gives layer 0 beat %d of in_mid_l0.hex and %d edges."
                        % (first.reset_point[0] - beats[0], first.reset_point[1]))
        restarted = simulate(second, width)
        write_segment(folder, ("in2", "out2"), "counts2.hex", second.streams, restarted.outputs)
        text += [""] + segment_text("Segment 2 (in2_l*, out2_l*, counts2.hex), from the reset state:",
                                    second, restarted, [("", second.streams, restarted.outputs)])
        tops = [top, restarted]
    else:
        builder = segments[0]
        top = simulate(builder, width)
        write_segment(folder, ("in", "out"), "counts.hex", builder.streams, top.outputs)
        write_run_files(folder, builder, top.symbol_tones)
        text += segment_text("Stream:", builder, top, [("", builder.streams, top.outputs)])
        tops = [top]
        if name == "cfg_errors" and pool_carry_corners(top) == 0:
            raise AssertionError("cfg_errors: no pooled symbol comes within 8 of the scale product's carry")
        if name == "phase_steps":
            steps = far_steps(top)
            for first in range(4):
                far, pairs = steps.get(first, (0, 0))
                if far < 0.75 * pairs or pairs == 0:
                    raise AssertionError("phase_steps: %d of %d symbol pairs step a quarter turn or more at k0 = %d"
                                         % (far, pairs, first))
                text.append("Layer-symbols followed by a step of a quarter turn or more, next symbol's k0 = %d: "
                            "%d of %d" % (first, far, pairs))
        if name == "slope_backlog":
            smallest = slope_steps(top)
            if smallest < BACKLOG_MIN_STEP:
                raise AssertionError("slope_backlog: two symbols in a row differ in slope by %.4f degrees a tone"
                                     % smallest)
            text.append("Smallest slope difference between two symbols in a row on one layer: %.4f degrees a tone"
                        % smallest)

    text += ["", "Sets are counted over the whole segment from 0, dropped ones included. Layer 0 beat "
             "positions count configuration beats."]
    with open(os.path.join(folder, "about.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    return segments, tops


# Self-checks

class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, figures, expect_pass=True):
        if expect_pass:
            verdict = "PASS" if passed else "FAIL"
        else:
            verdict = "FAIL (expected, deliberately wrong input)" if not passed else "PASS (a wrong input went undetected)"
        if passed != expect_pass:
            self.failures += 1
        print("%-54s %s  %s" % (name, verdict, figures))
        return passed


def check_atan(listed):
    computed = model.atan_table()
    differing = [i for i in range(20) if computed[i] != listed[i]]
    return not differing, "computed table %s listed values%s" % (
        "equals" if not differing else "differs from", "" if not differing else " at i = %s" % differing)


def check_vector(atan):
    rng = random.Random(1)
    worst = 0
    for trial in range(40000):
        magnitude = rng.uniform(8000, 92000)
        angle = rng.uniform(-math.pi, math.pi)
        re = max(-65536, min(65535, int(round(magnitude * math.cos(angle)))))
        im = max(-65536, min(65535, int(round(magnitude * math.sin(angle)))))
        exact = math.atan2(im, re) * 32768 / math.pi
        error = abs(model.wrap16(model.cordic_vector(re, im, atan) - int(round(exact))))
        worst = max(worst, error)
    return worst <= 7, "worst angle error %d LSB over 40000 residues of magnitude 8000 to 92000 (limit 7)" % worst


def check_strip(bits):
    corners = [-32768, -32767, -1, 0, 1, 32767]
    wrong = 0
    for re in corners:
        for im in corners:
            for c0 in (0, 1):
                for c1 in (0, 1):
                    q_re = -1 if c0 else 1
                    q_im = -1 if c1 else 1
                    exact = (q_re * re + q_im * im, q_re * im - q_im * re)
                    wrong += int(model.qpsk_strip(re, im, c0, c1, bits) != exact)
    corner = model.qpsk_strip(-32768, -32768, 1, 1, bits)
    return wrong == 0, "%d of %d corner products differ from the exact product, (-32768, -32768) with c0 = c1 = 1 " \
                       "gives (%d, %d)" % (wrong, len(corners) ** 2 * 4, corner[0], corner[1])


def check_rotator(atan, width):
    scale = 2 ** (width - 2)
    limit = 12 + 2 ** (width - 14)
    worst = 0.0
    for angle in range(-32768, 32768, 3):
        cos, sin = model.rotator(angle, width, atan)
        radians = angle * math.pi / 32768
        worst = max(worst, abs(cos - scale * math.cos(radians)), abs(sin - scale * math.sin(radians)))
    return worst <= limit, "W=%d worst cos/sin error %.1f LSB at scale 2^%d (limit %d)" % (width, worst, width - 2, limit)


def check_cmul(width, declared_width):
    rng = random.Random(2)
    worst = 0.0
    scale = 2 ** (width - 2)
    for trial in range(20000):
        re = rng.randint(-32768, 32767)
        im = rng.randint(-32768, 32767)
        cos, sin = model.rotator(rng.randint(-32768, 32767), width)
        exact = complex(re, im) * complex(cos, sin) / scale
        if abs(exact.real) < 32767 and abs(exact.imag) < 32767:
            worst = max(worst, abs(complex(*model.cmul(re, im, cos, sin, declared_width)) - exact))
    return worst <= 0.75, "worst |error| %.3f LSB over 20000 products against the exact product (limit 0.75)" % worst


def derotation_stats(builder, top, skip=4):
    """EVM of the derotated output against the sent values after the first skip symbols, and the worst
    rotation of a whole symbol."""
    errors = []
    power = []
    worst_symbol = 0.0
    for layer in range(model.LAYERS):
        out = numpy.array([complex(beat[0], beat[1]) for beat in top.outputs[layer]])
        sent = numpy.array(builder.sent[layer])
        ends = [i + 1 for i, beat in enumerate(top.outputs[layer]) if beat[3]]
        starts = [0] + ends[:-1]
        for start, end in list(zip(starts, ends))[skip:]:
            errors.append(out[start:end] - sent[start:end])
            power.append(sent[start:end])
            rotation = numpy.angle(numpy.sum(out[start:end] * numpy.conj(sent[start:end])), deg=True)
            worst_symbol = max(worst_symbol, abs(rotation))
    errors = numpy.concatenate(errors)
    power = numpy.concatenate(power)
    evm = 10 * math.log10(numpy.mean(abs(errors) ** 2) / numpy.mean(abs(power) ** 2))
    floor = 10 * math.log10(2 * builder.noise ** 2 / numpy.mean(abs(power) ** 2))
    return evm, floor, numpy.sqrt(numpy.mean(abs(errors) ** 2)), abs(errors).max(), worst_symbol


def check_clean(builder, top):
    evm, floor, rms, worst, symbol = derotation_stats(builder, top)
    passed = evm <= floor + 3.0 and symbol <= 1.0
    return passed, "after the first 4 symbols: EVM %.1f dB (noise alone %.1f dB, limit +3 dB), rms error %.0f LSB, " \
                   "worst error %.0f LSB, worst symbol rotation %.2f deg (limit 1)" % (evm, floor, rms, worst, symbol)


def slope_errors(builder, top):
    errors = []
    for closed, sent in zip(top.symbols, builder.symbols):
        if not sent["pilots"]:
            continue
        for layer, slope in zip(closed["layers"], closed["slopes"]):
            errors.append((slope - slope_units(builder.slopes[layer])) / 65536.0)
    return numpy.array(errors)


def check_slope(builder, top):
    errors = slope_errors(builder, top)
    worst = abs(errors).max()
    largest = max(abs(slope_units(s)) for s in builder.slopes) / 65536.0
    return worst <= 0.5, "worst slope error %.3f LSB/tone (rms %.3f) over %d layer-symbols, injected up to %.2f " \
                         "LSB/tone (limit 0.5)" % (worst, numpy.sqrt(numpy.mean(errors ** 2)), len(errors), largest)


def check_rotate(width, rule=model.TRUSTED):
    rotated = run_rotate()[0]
    still = run_rotate(rotation=0.0)[0]
    top_rotated = simulate(rotated, width, rule=rule)
    top_still = simulate(still, width, rule=rule)
    errors = slope_errors(rotated, top_rotated)
    difference = max(abs(a - b) for x, y in zip(top_rotated.symbols, top_still.symbols)
                     for a, b in zip(x["slopes"], y["slopes"])) / 65536.0
    worst = abs(errors).max()
    return worst <= 0.5 and difference <= 0.1, \
        "worst slope error %.3f LSB/tone (limit 0.5), largest change against the same stimulus without " \
        "rotation %.4f LSB/tone (limit 0.1)" % (worst, difference)


def check_wrap180(width, rule=model.TRUSTED):
    builder = run_wrap180()[0]
    top = simulate(builder, width, rule=rule)
    evm, floor, rms, worst, settled = derotation_stats(builder, top)
    everything = derotation_stats(builder, top, skip=0)[4]
    flips = 0
    for layer in range(model.LAYERS):
        out = numpy.array([complex(beat[0], beat[1]) for beat in top.outputs[layer]])
        sent = numpy.array(builder.sent[layer])
        ends = [i + 1 for i, beat in enumerate(top.outputs[layer]) if beat[3]]
        for start, end in zip([0] + ends[:-1], ends):
            if abs(numpy.angle(numpy.sum(out[start:end] * numpy.conj(sent[start:end])), deg=True)) > 90:
                flips += 1
    return flips == 0 and settled <= 10, "%d negated layer-symbols, worst symbol rotation %.1f deg after the first " \
        "4 symbols (limit 10) and %.1f deg in all, EVM %.1f dB" % (flips, settled, everything, evm)


def check_phase180(width, rule=model.TRUSTED):
    worst = 0.0
    flips = 0
    for run in (run_phase180, run_phase180_idle):
        builder = run()[0]
        top = simulate(builder, width, rule=rule)
        for layer in range(model.LAYERS):
            out = numpy.array([complex(beat[0], beat[1]) for beat in top.outputs[layer]])
            sent = numpy.array(builder.sent[layer])
            ends = [i + 1 for i, beat in enumerate(top.outputs[layer]) if beat[3]]
            for start, end in zip([0] + ends[:-1], ends):
                rotation = abs(numpy.angle(numpy.sum(out[start:end] * numpy.conj(sent[start:end])), deg=True))
                worst = max(worst, rotation)
                flips += int(rotation > 90)
    return flips == 0 and worst <= 2.0, "phase180 and phase180_idle from their first symbols: worst symbol rotation " \
        "%.2f deg (limit 2), %d layer-symbols turned by more than 90 deg" % (worst, flips)


RESIDUAL_LIMIT = 1.2


def symbol_residuals(builder, top):
    """For each closed symbol, the angles of its derotated data tones on every layer against the sent
    constellation points, and the angles that the noise and the loop's own lag alone would give them, in
    binary-angle units."""
    # The lag is that of the pool fed the exact common phase. From reset a loop with Kp = 255 leaves
    # 1/256 of a step, 128 units on a first symbol at 180 degrees.
    ideal = model.Pool()
    spans = []
    for layer in range(model.LAYERS):
        ends = [i + 1 for i, beat in enumerate(top.outputs[layer]) if beat[3]]
        spans.append(list(zip([0] + ends[:-1], ends)))
    taken = [0] * model.LAYERS
    scale = 32768 / math.pi
    residuals = []
    for closed, sent in zip(top.symbols, builder.symbols):
        config = sent["config"]
        pilots = set(config.pilot_tones()) if sent["pilots"] else set()
        exact = model.wrap16(int(round(sent["phase"] * 65536 / 360.0)))
        lag = model.wrap16(exact - ideal.step([(config.count, exact)], config.count, config.kp, config.ki))
        angles = []
        noise = []
        for layer in closed["layers"]:
            start, end = spans[layer][taken[layer]]
            taken[layer] += 1
            beats = top.outputs[layer][start:end]
            data = [position for position, beat in enumerate(beats) if beat[2] not in pilots]
            out = numpy.array([complex(beats[p][0], beats[p][1]) for p in data])
            values = numpy.array(builder.sent[layer][start:end])[data]
            angles.append(numpy.angle(out * numpy.conj(values)) * scale)
            noise.append(numpy.hypot(builder.noise / abs(values) * scale, lag))
        residuals.append((numpy.concatenate(angles), numpy.concatenate(noise)))
    return residuals


def residual_rms(residuals):
    """Rms residual of a group of symbols, and the rms that the noise and the loop's lag alone give."""
    angles = numpy.concatenate([angle for angle, _ in residuals])
    noise = numpy.concatenate([alone for _, alone in residuals])
    return numpy.sqrt(numpy.mean(angles ** 2)), numpy.sqrt(numpy.mean(noise ** 2))


def check_wide_slope(width, rule=model.TRUSTED):
    builder = run_wide_slope()[0]
    residuals = symbol_residuals(builder, simulate(builder, width, rule=rule))
    cases = [(600, units) for units in WIDE_SLOPES] + [(1584, units) for units in LONG_SLOPES]
    passed = len(residuals) == 12 * len(cases)
    figures = []
    worst = 0.0
    for number, (tones, units) in enumerate(cases):
        settling, _ = residual_rms(residuals[12 * number:12 * number + 6])
        measured, floor = residual_rms(residuals[12 * number + 6:12 * number + 12])
        passed = passed and max(settling, measured) <= RESIDUAL_LIMIT * floor
        worst = max(worst, floor)
        figures.append("T %d S %d: %.0f (%.0f)" % (tones, units, measured, settling))
    return passed, "rms residual of the measured slot (settling slot): %s, noise alone up to %.0f (limit %.1f times it)" \
        % (", ".join(figures), worst, RESIDUAL_LIMIT)


def check_reset_slope(width, rule=model.TRUSTED):
    passed = True
    figures = []
    for builder, degrees in zip(run_reset_slope(), (0, 180)):
        residuals = symbol_residuals(builder, simulate(builder, width, rule=rule))
        ratios = [rms / floor for rms, floor in map(residual_rms, ([symbol] for symbol in residuals))]
        worst = max(range(len(ratios)), key=lambda n: ratios[n])
        first, floor = residual_rms(residuals[:1])
        rms, worst_floor = residual_rms(residuals[worst:worst + 1])
        passed = passed and len(residuals) > 0 and ratios[worst] <= RESIDUAL_LIMIT
        figures.append("%d deg: first symbol %.0f (noise and loop lag alone %.0f), worst symbol %d at %.0f (%.0f)"
                       % (degrees, first, floor, worst, rms, worst_floor))
    return passed, "rms residual, %s, limit %.1f times noise and lag" % ("; ".join(figures), RESIDUAL_LIMIT)


def check_two_pilot_slope(width, rule=model.TRUSTED):
    builder = run_two_pilot_slope()[0]
    residuals = symbol_residuals(builder, simulate(builder, width, rule=rule))
    passed = len(residuals) == 18 * len(TWO_PILOT_SLOPES)
    figures = []
    worst = 0.0
    for number, units in enumerate(TWO_PILOT_SLOPES):
        measured, floor = residual_rms(residuals[18 * number + 12:18 * number + 18])
        passed = passed and measured <= RESIDUAL_LIMIT * floor
        worst = max(worst, floor)
        figures.append("S %d: %.0f" % (units, measured))
    return passed, "rms residual of the measured slot: %s, noise alone up to %.0f (limit %.1f times it)" \
        % (", ".join(figures), worst, RESIDUAL_LIMIT)


def check_far_pilot(width, rule=model.TRUSTED):
    builder = run_far_pilot()[0]
    residuals = symbol_residuals(builder, simulate(builder, width, rule=rule))
    share = FAR_TURN / builder.symbols[-1]["config"].count
    passed = len(residuals) == 18
    figures = []
    worst = 0.0
    for number, residual in enumerate(residuals[6:]):
        rms, floor = residual_rms([residual])
        limit = math.hypot(floor, share) if number == 8 else floor
        passed = passed and rms <= RESIDUAL_LIMIT * limit
        worst = max(worst, floor)
        figures.append("%.0f" % rms)
    return passed, "rms residual of symbols 0 to 5 of slots 2 and 3: %s, %s, noise alone up to %.0f, limit %.1f " \
        "times it, and on slot 3 symbol 2 %.1f times its hypot with the turned pilot's share %.0f" \
        % (" ".join(figures[:6]), " ".join(figures[6:]), worst, RESIDUAL_LIMIT, RESIDUAL_LIMIT, share)


def check_idle_return(width, rule=model.TRUSTED):
    builder = run_idle_return()[0]
    residuals = symbol_residuals(builder, simulate(builder, width, rule=rule))
    passed = len(residuals) == 46
    figures = []
    worst = 0.0
    for residual in residuals[-RETURN_SYMBOLS:]:
        rms, floor = residual_rms([residual])
        passed = passed and rms <= RESIDUAL_LIMIT * floor
        worst = max(worst, floor)
        figures.append("%.0f" % rms)
    return passed, "rms residual of the %d symbols with all eight layers back: %s, noise alone up to %.0f " \
        "(limit %.1f times it)" % (RETURN_SYMBOLS, " ".join(figures), worst, RESIDUAL_LIMIT)


def check_idle_slope(width, rule=model.TRUSTED):
    builder = run_idle_slope()[0]
    residuals = symbol_residuals(builder, simulate(builder, width, rule=rule))
    passed = len(residuals) == IDLE_SLOPE_SYMBOLS * len(IDLE_SLOPE_CASES)
    figures = []
    worst = 0.0
    for number, (units, turn) in enumerate(IDLE_SLOPE_CASES):
        end = IDLE_SLOPE_SYMBOLS * (number + 1)
        measured = []
        for residual in residuals[end - 6:end]:
            rms, floor = residual_rms([residual])
            passed = passed and rms <= RESIDUAL_LIMIT * floor
            worst = max(worst, floor)
            measured.append("%.0f" % rms)
        figures.append("S %d D %d: %s" % (units, turn, " ".join(measured)))
    return passed, "rms residual of the slot with all eight layers back: %s, noise alone up to %.0f " \
        "(limit %.1f times it)" % ("; ".join(figures), worst, RESIDUAL_LIMIT)


def far_pilot_errors(builder):
    """Errors that the turned pilots can leave in their differences, every way round that the noise allows."""
    # A pilot whose turned angle can reach a half turn from the reference, through the slope at its
    # tone and the noise, may be taken the other way round, so its error is then the turn less a turn.
    config = builder.symbols[-1]["config"]
    center = config.center() / 2.0
    noise_reach = math.asin(builder.noise_limit / PILOT_LEVEL) * 32768 / math.pi
    choices = []
    for index, turn in FAR_PILOTS.items():
        tone = config.pilot_tones()[index]
        reach = turn + max(abs(slope_units(slope)) for slope in builder.slopes) / 65536.0 * abs(tone - center) \
            + noise_reach
        choices.append([turn, turn - 65536] if reach >= 32768 else [turn])
    return [dict(zip(FAR_PILOTS, errors)) for errors in itertools.product(*choices)]


def far_pilots_effect(builder, number):
    """Rms over the data tones of what the turned pilots leave in symbol number of the last slot."""
    # Each error e_i adds e_i / N to its layer's mean phase in the symbol itself, and stays in the
    # slot's residue word A_i, so U keeps (2i - (N-1)) * e_i and the slope 6 * U / (M * Q) of every
    # later symbol of the slot keeps 6 * (2i - (N-1)) * e_i / (M * Q) units a tone, M counting the
    # slot's pilot symbols so far. The next symbol's differences are taken from the moved reference,
    # which puts its mean back. Every layer sees the same errors, so the pool passes the shift on.
    config = builder.symbols[-1]["config"]
    count = config.count
    q = model.slope_constants(count, config.spacing)[0]
    offsets = numpy.array([tone - config.center() / 2.0 for tone in range(config.tones)
                           if tone not in config.pilot_tones()])
    largest = 0.0
    for errors in far_pilot_errors(builder):
        shift = sum(errors.values()) / count if number == FAR_SYMBOL else 0.0
        slope = 6.0 * sum((2 * i - (count - 1)) * e for i, e in errors.items()) / ((number + 1) * q)
        largest = max(largest, math.sqrt(numpy.mean((shift + slope * offsets) ** 2)))
    return largest


def check_far_pilots(width, rule=model.TRUSTED):
    builder = run_far_pilots()[0]
    residuals = symbol_residuals(builder, simulate(builder, width, rule=rule))
    passed = len(residuals) == 18
    figures = []
    effects = []
    worst = 0.0
    for number, residual in enumerate(residuals[6:]):
        rms, floor = residual_rms([residual])
        effect = far_pilots_effect(builder, number - 6) if number - 6 >= FAR_SYMBOL else 0.0
        passed = passed and rms <= RESIDUAL_LIMIT * math.hypot(floor, effect)
        worst = max(worst, floor)
        figures.append("%.0f" % rms)
        if effect:
            effects.append("%.0f" % effect)
    return passed, "rms residual of symbols 0 to 5 of slots 2 and 3: %s, %s, noise alone up to %.0f, limit %.1f " \
        "times it, and on slot 3 symbols %d to 5 %.1f times its hypot with the turned pilots' effect %s" \
        % (" ".join(figures[:6]), " ".join(figures[6:]), worst, RESIDUAL_LIMIT, FAR_SYMBOL, RESIDUAL_LIMIT,
           " ".join(effects))


def check_pause_step(width, rule=model.TRUSTED):
    builder = run_pause_step()[0]
    residuals = symbol_residuals(builder, simulate(builder, width, rule=rule))
    parts = ["S %d D %d" % part for part in PAUSE_STEPS] + ["S %d two pilots" % units for units in PAUSE_TWO_PILOT_SLOPES]
    length = 2 * PAUSE_LEAD_SYMBOLS + PAUSE_SYMBOLS
    passed = len(residuals) == length * len(parts)
    figures = []
    worst = 0.0
    for number, part in enumerate(parts):
        measured = []
        for residual in residuals[length * number + length - PAUSE_SYMBOLS:length * (number + 1)]:
            rms, floor = residual_rms([residual])
            passed = passed and rms <= RESIDUAL_LIMIT * floor
            worst = max(worst, floor)
            measured.append(rms)
        figures.append("%s: %.0f to %.0f" % (part, min(measured), max(measured)))
    return passed, "rms residual of the symbols of the slot after each pause: %s, noise and loop lag alone up to " \
        "%.0f (limit %.1f times it)" % ("; ".join(figures), worst, RESIDUAL_LIMIT)


# Runs whose phases or slopes change when every trusted first pilot follows a pause. The bench
# never pauses them except where the case asks for it.
PAUSE_DEPENDENT = ("far_pilots", "pause_step")


def check_every_pause(width):
    """Every run once more with a pause ahead of every trusted first pilot: the runs whose phases or slopes,
    and so whose outputs, change."""
    changed = []
    for name in RUNS:
        symbols = 0
        moved = 0
        for segment in RUNS[name][0]():
            usual = model.TopModel(width, derotation=False).run(segment.streams)
            paused = model.TopModel(width, rule=model.EVERY_PAUSE, derotation=False).run(segment.streams)
            symbols += len(usual.symbols)
            moved += sum(1 for a, b in zip(usual.symbols, paused.symbols)
                         if (a["phase"], a["slopes"]) != (b["phase"], b["slopes"]))
        if moved:
            changed.append((name, moved, symbols))
    names = tuple(name for name, _, _ in changed)
    return names == PAUSE_DEPENDENT, "phases or slopes change in %s, in none of the other %d runs (expected: %s)" \
        % (", ".join("%s (%d of %d symbols)" % item for item in changed) or "no run", len(RUNS) - len(changed),
           ", ".join(PAUSE_DEPENDENT))


def check_residue_sums(builder, width, count_written=True):
    """U of every symbol against the slot's own differences: A_i sums pilot i's d over this slot only."""
    top = simulate(builder, width, count_written=count_written)
    wrong = 0
    checked = 0
    for layer in range(model.LAYERS):
        sums = {}
        for symbol in top.symbols:
            if layer not in symbol["layers"]:
                continue
            if symbol["symbol_index"] == 0:
                sums = {}
            position = symbol["layers"].index(layer)
            count = symbol["config"].count
            expected = 0
            for index, d in enumerate(symbol["differences"][position]):
                sums[index] = model.wrap(sums.get(index, 0) + d, 21)
                expected = model.wrap(expected + (2 * index - (count - 1)) * sums[index], 36)
            checked += 1
            wrong += int(expected != symbol["sums"][position])
    return wrong == 0, "%d of %d layer-symbols with U other than the sum over the slot's own differences" % (wrong, checked)


def zero_gain_constants(count, spacing):
    """Constants with Gs = 0, so that every slope estimate is 0."""
    q, shift, gain = model.slope_constants(count, spacing)
    return q, shift, 0


def read_beats(path, pauses=False):
    """Beats of one hex file. Input files may carry the pause flag, output files never."""
    beats = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            if value >> (51 if pauses else 50) or (value >> 43) & 0x1F:
                raise ValueError("%s: bits outside the beat layout are set" % path)
            beat = (model.wrap16(value >> 16), model.wrap16(value), (value >> 32) & 0x7FF,
                    (value >> 48) & 1, (value >> 49) & 1)
            if (value >> 50) & 1:
                beat += (1,)
            beats.append(beat)
    return beats


def read_segment(folder, prefix, counts_name):
    inputs = [read_beats(os.path.join(folder, "%s_l%d.hex" % (prefix[0], layer)), pauses=True)
              for layer in range(model.LAYERS)]
    outputs = [read_beats(os.path.join(folder, "%s_l%d.hex" % (prefix[1], layer))) for layer in range(model.LAYERS)]
    with open(os.path.join(folder, counts_name)) as handle:
        counts = [int(line, 16) for line in handle]
    if counts != [len(beats) for beats in inputs] + [len(beats) for beats in outputs]:
        raise ValueError("%s/%s does not match the beat files" % (folder, counts_name))
    return inputs, outputs


def check_case_folder(folder, width, corrupt=False):
    """Rerun the model from the hex inputs of one case folder and compare with its expected outputs."""
    name = os.path.basename(folder)
    segments = [(("in", "out"), "counts.hex")]
    if name in RESET_RUNS:
        segments = [(("in", "out"), "counts.hex"), (("in_mid", "out_mid"), "counts_mid.hex"),
                    (("in2", "out2"), "counts2.hex")]
    loaded = [read_segment(folder, prefix, counts) for prefix, counts in segments]
    if corrupt:
        re, im, tone, sym_last, slot_last = loaded[0][1][3][5]
        loaded[0][1][3][5] = (re, im ^ 1, tone, sym_last, slot_last)
    runs = [loaded]
    if name in RESET_RUNS:
        joined = [[a + b for a, b in zip(loaded[0][0], loaded[1][0])], [a + b for a, b in zip(loaded[0][1], loaded[1][1])]]
        runs = [[joined], [loaded[2]]]
    with open(os.path.join(folder, "symbol_tones.hex")) as handle:
        symbol_tones = [int(line, 16) for line in handle]
    if symbol_tones != model.TopModel(width).run(loaded[0][0]).symbol_tones:
        return False, "symbol_tones.hex differs from the model rerun from the hex inputs"
    beats = 0
    for run in runs:
        inputs, outputs = run[0]
        top = model.TopModel(width).run(inputs)
        if top.outputs != outputs:
            layer = next(l for l in range(model.LAYERS) if top.outputs[l] != outputs[l])
            return False, "layer %d differs from the model rerun from the hex inputs" % layer
        beats += sum(len(stream) for stream in outputs)
    return True, "%d expected output beats reproduced from the hex inputs" % beats


def literal_note_constants(count, spacing):
    """Constants with 2^27 <= Q*2^e < 2^28 and Gs cut to the 26 bits of cfg_slope_gain."""
    q, shift, gain = model.slope_constants(count, spacing, low_bit=27)
    return q, shift, gain & ((1 << 26) - 1)


def self_checks(width, root):
    checks = Checks()
    bad_atan = list(model.ATAN)
    bad_atan[3] += 40

    print("Unit checks")
    corrupted_list = list(model.ATAN_LISTED)
    corrupted_list[7] = 80
    checks.report("ATAN table from its formula", *check_atan(model.ATAN_LISTED))
    checks.report("ATAN table against a corrupted list", *check_atan(corrupted_list), expect_pass=False)
    checks.report("vectoring CORDIC against atan2", *check_vector(model.ATAN))
    checks.report("vectoring CORDIC, corrupted ATAN[3]", *check_vector(bad_atan), expect_pass=False)
    for rotation_width in range(14, 19):
        checks.report("rotation CORDIC against cos/sin", *check_rotator(model.ATAN, rotation_width))
    checks.report("rotation CORDIC, corrupted ATAN[3]", *check_rotator(bad_atan, width), expect_pass=False)
    for multiply_width in range(14, 19):
        checks.report("complex multiply W=%d against the exact product" % multiply_width,
                      *check_cmul(multiply_width, multiply_width))
    checks.report("complex multiply fed a W=%d phasor as W=%d" % (width, width - 2), *check_cmul(width, width - 2),
                  expect_pass=False)
    checks.report("QPSK strip in 18 bits against the exact product", *check_strip(18))
    checks.report("QPSK strip wrapped to 17 bits", *check_strip(17), expect_pass=False)

    print("Stream checks")
    builder = run_workload()[0]
    top = simulate(builder, width)
    checks.report("workload derotated against sent data", *check_clean(builder, top))
    checks.report("workload slope against injected slope", *check_slope(builder, top))
    checks.report("workload derotated, slope gain Gs = 0",
                  *check_clean(builder, simulate(builder, width, constants=zero_gain_constants)), expect_pass=False)
    checks.report("workload slope, constants normalised at 2^27, Gs in 26 bits",
                  *check_slope(builder, simulate(builder, width, constants=literal_note_constants)), expect_pass=False)
    checks.report("rotate run slope unaffected by 25.7 deg a symbol", *check_rotate(width))
    checks.report("rotate run, differences from a fixed 0", *check_rotate(width, rule=model.FIXED), expect_pass=False)
    checks.report("wrap180 run without sign flips", *check_wrap180(width))
    checks.report("wrap180 run, differences from a fixed 0", *check_wrap180(width, rule=model.FIXED), expect_pass=False)
    checks.report("phase180 runs, differences from the first pilot", *check_phase180(width))
    checks.report("phase180 runs, reference kept however far",
                  *check_phase180(width, rule=model.REFERENCE), expect_pass=False)
    checks.report("wide_slope derotated at the noise level", *check_wide_slope(width))
    checks.report("wide_slope, a far first pilot re-anchors the reference",
                  *check_wide_slope(width, rule=model.ANCHOR), expect_pass=False)
    checks.report("reset_slope derotated at the noise level", *check_reset_slope(width))
    checks.report("reset_slope, a far first pilot re-anchors the reference",
                  *check_reset_slope(width, rule=model.ANCHOR), expect_pass=False)
    checks.report("two_pilot_slope derotated at the noise level", *check_two_pilot_slope(width))
    checks.report("two_pilot_slope, differences chained from the first",
                  *check_two_pilot_slope(width, rule=model.FIRST_PILOT), expect_pass=False)
    checks.report("far_pilot, a turned pilot moves the mean by its share", *check_far_pilot(width))
    checks.report("far_pilot, differences chained from the first",
                  *check_far_pilot(width, rule=model.FIRST_PILOT), expect_pass=False)
    checks.report("idle_return derotated at the noise level", *check_idle_return(width))
    checks.report("idle_return, reference kept however far",
                  *check_idle_return(width, rule=model.REFERENCE), expect_pass=False)
    checks.report("idle_slope derotated at the noise level", *check_idle_slope(width))
    checks.report("idle_slope, trust kept through idling",
                  *check_idle_slope(width, rule=model.DRIFT), expect_pass=False)
    checks.report("far_pilots, turned pilots move mean and slope by their share", *check_far_pilots(width))
    checks.report("far_pilots, trust that needs a near first pilot",
                  *check_far_pilots(width, rule=model.DRIFT), expect_pass=False)
    checks.report("pause_step derotated at the noise level", *check_pause_step(width))
    checks.report("pause_step, trust without the pause",
                  *check_pause_step(width, rule=model.NO_PAUSE), expect_pass=False)
    checks.report("every run with a pause ahead of each trusted symbol", *check_every_pause(width))
    short_first = run_short_first()[0]
    checks.report("short_first residue sums over the slot's differences", *check_residue_sums(short_first, width))
    checks.report("short_first, words read after the slot's first symbol",
                  *check_residue_sums(short_first, width, count_written=False), expect_pass=False)
    checks.report("workload residue sums over the slot's differences", *check_residue_sums(builder, width))

    print("Case files in %s" % root)
    for name in RUNS:
        folder = os.path.join(root, name)
        if not os.path.isdir(folder):
            checks.report("case folder %s" % name, False, "missing")
            continue
        checks.report("case folder %s" % name, *check_case_folder(folder, width))
    if os.path.isdir(os.path.join(root, "stall")):
        checks.report("case folder stall with one output bit flipped",
                      *check_case_folder(os.path.join(root, "stall"), width, corrupt=True), expect_pass=False)

    print("Figures of the other runs (not checked)")
    for name in ("long_short", "bank_switch", "dense", "stall", "cfg_errors", "reset", "strip_corner", "mask_stall",
                 "short_first", "phase_steps", "reset_residue", "slope_backlog"):
        for number, segment in enumerate(RUNS[name][0]()):
            evm, floor, rms, worst, symbol = derotation_stats(segment, simulate(segment, width))
            print("%-54s EVM %.1f dB (noise alone %.1f dB), worst symbol rotation %.2f deg"
                  % ("%s segment %d after the first 4 symbols" % (name, number + 1), evm, floor, symbol))

    print("%d check(s) failed" % checks.failures if checks.failures else "all checks behaved as expected")
    return checks.failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rot-width", type=int, default=model.ROT_WIDTH, choices=range(14, 19))
    parser.add_argument("--out", help="case folder root (default tests/cases for ROT_WIDTH 14, "
                                      "else build/model/cases_w<W>)")
    parser.add_argument("--runs", nargs="*", default=list(RUNS), choices=list(RUNS))
    parser.add_argument("--check", action="store_true", help="run the self-checks instead of writing cases")
    options = parser.parse_args()

    # The committed cases are for the default width, so other widths go to the build area.
    if options.out is None:
        options.out = os.path.join(REPOSITORY, "tests", "cases")
        if options.rot_width != model.ROT_WIDTH:
            options.out = os.path.join(REPOSITORY, "build", "model", "cases_w%d" % options.rot_width)

    if options.check:
        return 0 if self_checks(options.rot_width, options.out) else 1

    total = 0
    for name in options.runs:
        segments, tops = generate(name, options.rot_width, options.out)
        folder = os.path.join(options.out, name)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        total += size
        sets = sum(segment.sets for segment in segments)
        print("%-12s %6d tone sets, %5d symbols closed, %7.2f MB" % (
            name, sets, sum(len(top.symbols) for top in tops), size / 1e6))
    print("total %.2f MB" % (total / 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
