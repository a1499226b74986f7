#!/usr/bin/env python3
# Scenario lines use hex for seed, phase_b, ADDR and DATA and decimal for
# frames, noise, tones, N and K. Every generated file starts with one comment
# line (# in .scn, .exp and .mon, // in sine_table.hex). A .mon line is
# "F DATA TONE" with F in decimal and DATA and TONE in hex.
#
# The xorshift generator advances for every sample of every frame from frame 0
# on, also while the core is in reset. Frame 0 must start after the sweep of
# the initial reset has ended (STATUS.CLEAR_BUSY low).
#
# reset F: rst_core_n is driven low together with the sample of tone 0 of
# frame F - 1 and driven high together with the sample of tone 0 of frame F,
# on the same clock edge and delay as the channelizer inputs. The reset sweep
# then writes word 0 in the cycle after that sample's cycle 0, and the first
# pop can come 513 cycles after its cycle 0. Every register is at its reset
# value from frame F on, so no write line may name frame F.
#
# end F: CONTROL is written with RUN cleared and the other bits as last
# written, issued at the start of frame F - 1 like a write for frame F. When
# CORR_HOLD is set, the generator checks that nothing is popped from frame
# F - 1 on, so a bench that writes CONTROL = 0 gets the same results.
#
# gain F K J DATA: GAIN write of DATA to tone K that lands in cycle J of tone
# K's sample in frame F, counted like the specification's pipeline table (the
# state read is in cycle S - 1). The bench places the write from a read of
# UPDATE_COUNT issued at the same clk_core phase, so the scenario must enable
# every tone and set RUN in setup and keep the frame sequence unbroken.
#
# monitor F: PAIR_MONITOR and PAIR_MONITOR_TONE are read from the start of
# frame F + 2. The generator checks that every entry from frame F and earlier
# has been popped by then and that no later entry is popped before frame F + 5.
#
# read F ADDR DATA: a register read issued at the start of frame F - 1 after
# the writes for frame F, which must be acknowledged before frame F starts and
# must return DATA. The bench drives reg_wdata with 0xFFFFFFFF while the read
# is requested. Only ID, CONTROL, TONE_COUNT, DECIMATION, LOCK_THRESHOLD,
# LOCK_COUNT, TONE_ENABLE and GAIN may be read, because nothing but a host
# write changes them. Reads and writes issued in one frame count together
# against the limit of one access per 32 tones of that frame.
#
# cordic_samples.hex holds 64 samples for the bench's directed CORDIC check,
# one "I Q" pair of 16-bit hex words a line. They are picked greedily from a
# fixed list of candidates, first for the stuck bits of x and y that no sample
# of the sine-table stimulus shows in the angle, then for any stuck bit, and
# the remaining places go to the next candidates. Every sample has a nonzero
# angle.
import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import pn_tracker_model as core
from scenario import GENERATED, Scenario, parse, run
from stimulus import COSINE, SINE, signed, sine_table_lines, xorshift

ALL_TONES = 0xFFFFFFFF


# Every byte of both gains varies over the tones, so that all partial products
# of the loop multipliers see nonzero operands.
def gain(tone):
    kp = 0x2000 + (tone * 0x9E3 + 0x03B) % 0x1000
    ki = 0x0800 + (tone * 0x2C9 + 0x015) % 0x0800
    return ki << 16 | kp


def enable_words(tones):
    words = [0] * 4
    for tone in tones:
        words[tone // 32] |= 1 << (tone % 32)
    return words


def start(scenario, tones, tone_count=None, decimation=None, lock=None):
    if tone_count is not None:
        scenario.setup.append((core.TONE_COUNT, tone_count))
    if decimation is not None:
        scenario.setup.append((core.DECIMATION, decimation))
    if lock is not None:
        scenario.setup += [(core.LOCK_THRESHOLD, lock[0]), (core.LOCK_COUNT, lock[1])]
    scenario.setup += [(core.GAIN + tone, gain(tone)) for tone in tones]
    scenario.setup += [(core.TONE_ENABLE + w, word) for w, word in enumerate(enable_words(tones)) if word]
    scenario.setup.append((core.CONTROL, core.RUN))


# SCENARIOS

def workload():
    scenario = Scenario("workload", seed=0x2545F491, noise=1, phase_b=0x0C40, tones=128)

    # With a low threshold and count the tones drop in and out of lock to the
    # end, so that the final lock words depend on every counter value.
    start(scenario, range(128), lock=(0x0040, 5))

    # A GAIN read must leave the gain alone, although the bus carries other data
    for frame, tone in ((60, 5), (120, 64), (180, 121), (240, 127)):
        scenario.read(frame, core.GAIN + tone, 0)
    scenario.end = 340
    return scenario


def n32():
    scenario = Scenario("n32", seed=0x6A09E667, noise=0, phase_b=0x1F00, tones=32)
    start(scenario, range(32), tone_count=32, decimation=0x0006)
    scenario.read(500, core.GAIN + 9, 0)
    scenario.end = 1100
    return scenario


def odd():
    scenario = Scenario("odd", seed=0xBB67AE85, noise=2, phase_b=0xF3A0, tones=33)
    start(scenario, range(33), tone_count=33, decimation=0x0204, lock=(0x0020, 3))
    scenario.write(120, core.CONTROL, 0)
    scenario.write(131, core.CONTROL, core.RUN)

    # Tone 25 of 33 leaves exactly L = 8 cycles to the next frame start. That
    # is not more than L, so the engine restarts one frame later.
    scenario.errors[200] = [25]
    scenario.end = 490
    return scenario


def changes():
    scenario = Scenario("changes", seed=0x3C6EF372, noise=1, phase_b=0x8000, tones=32)
    start(scenario, range(33), tone_count=32, decimation=0x0304, lock=(0x0040, 5))

    # The segments up to frame 720 are at least ten dumps long, so that each
    # setting leaves products in the accumulators.
    scenario.write(180, core.TONE_COUNT, 33)
    scenario.lengths[180] = 33
    scenario.write(360, core.DECIMATION, 0x0305)
    scenario.write(500, core.DECIMATION, 0x0D04)          # DUMP_SHIFT 13, ignored
    scenario.read(510, core.DECIMATION, 0x0305)
    scenario.write(530, core.TONE_COUNT, 20)              # out of range, ignored
    scenario.read(540, core.TONE_COUNT, 33)
    scenario.read(600, core.GAIN + 17, 0)
    scenario.write(720, core.DECIMATION, 0x0304)
    scenario.write(740, core.DECIMATION, 0x0304)          # value in force, restarts all the same
    scenario.write(760, core.TONE_COUNT, 32)
    scenario.lengths[760] = 32
    scenario.write(800, core.TONE_ENABLE, ALL_TONES & ~0x00009234)
    scenario.write(830, core.TONE_ENABLE, ALL_TONES)
    scenario.end = 1110
    return scenario


def d4096():
    tones = [5, 11, 17, 23, 29]
    scenario = Scenario("d4096", seed=0xA54FF53A, noise=2, phase_b=0x2468, tones=32)
    start(scenario, tones, tone_count=32, decimation=0x000C)

    # Tone 0 is enabled late, so its first dump is a clear token that comes
    # after the other tones' pairs and must leave PAIR_MONITOR alone.
    scenario.write(8000, core.TONE_ENABLE, enable_words(tones + [0])[0])

    # Frame 0 is lost to the TONE_COUNT write, so f = frame - 1 and tone k
    # dumps in frames 4096 - k (clear token) and 8192 - k (pair).
    scenario.monitors = [4096 - 29] + [8192 - tone for tone in sorted(tones, reverse=True)] + [8192]
    scenario.end = 8200
    return scenario


def overflow():
    scenario = Scenario("overflow", seed=0x510E527F, noise=3, phase_b=0x5555, tones=128)
    start(scenario, range(128))

    # The reset clears the gains, so the loop runs open from frame 4 and the
    # decimated values are large enough to saturate some lags.
    scenario.resets = [3]
    scenario.write(4, core.CONTROL, core.RUN)
    for w in range(3):
        scenario.write(4, core.TONE_ENABLE + w, ALL_TONES)
    scenario.write(5, core.TONE_ENABLE + 3, ALL_TONES)

    # CORR_HOLD changes only while the correlator is idle. The pairs popped
    # under hold reach the accumulators only through the histories of the
    # pairs that follow.
    scenario.write(200, core.CONTROL, 0)
    scenario.write(204, core.CONTROL, core.RUN | core.CORR_HOLD)
    scenario.write(236, core.CONTROL, core.CORR_HOLD)
    scenario.write(240, core.CONTROL, core.RUN)
    scenario.end = 290
    return scenario


def gains():
    scenario = Scenario("gains", seed=0x9B05688C, noise=2, phase_b=0x3A00, tones=128)
    start(scenario, range(128), decimation=0x0004)

    # Cycle 9 is the last that the update of frame F uses (C - 4 with S = 12),
    # and cycle 11 is the state read itself. Every word of the gain table gets
    # a write in cycle 9 and another in cycle 10, and six get one elsewhere as
    # well. DUMP_SHIFT 0 keeps every LSB of the sums, so that each write shows
    # in the lags of its tone.
    landings = [((number * 37) % 128, 9) for number in range(128)]
    for place, (tone, cycle) in enumerate([(5, 0), (44, 8), (87, 11), (100, 12), (121, 20), (63, 24)]):
        landings.insert(20 * place + 10, (tone, cycle))
    landings += [((number * 53 + 17) % 128, 10) for number in range(128)]

    # Each kind of landing writes its own value, so that no write repeats the word it replaces
    steps = {9: 2, 10: 3}
    for number, (tone, cycle) in enumerate(landings):
        scenario.gain(4 + 3 * number, tone, cycle, gain(tone) + steps.get(cycle, 1) * 0x04002000)
    scenario.end = 4 + 3 * len(landings) + 40
    return scenario


SCENARIOS = [workload, n32, odd, d4096, changes, overflow, gains]


# CORDIC SAMPLES

CORDIC_SAMPLES = 64
CORDIC_DIRECTIONS = 48
CORDIC_RADII = 500


def cordic_states(i, q, stages):
    """x, y and z ahead of every micro-rotation, and the angle."""
    table = core.cordic_table(stages)
    if i < 0:
        x, y, z = -i * 4, -q * 4, 0x8000
    else:
        x, y, z = i * 4, q * 4, 0
    states = []
    for k in range(stages):
        states.append((x, y, z))
        if y < 0:
            x, y, z = x - (y >> k), y + (x >> k), z - table[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + table[k]
        x = signed(x, 20)
        y = signed(y, 20)
    return states, z & 0xFFFF


def faulty_angle(states, fault, table):
    """Angle with one bit of x or y forced ahead of a micro-rotation, or None
    when the bit already has that value."""
    register, stage, bit, value = fault
    x, y, z = states[stage]
    forced = (x if register == "x" else y) & ~(1 << bit) | value << bit
    if forced == (x if register == "x" else y):
        return None
    if register == "x":
        x = signed(forced, 20)
    else:
        y = signed(forced, 20)
    for k in range(stage, len(table)):
        if y < 0:
            x, y, z = x - (y >> k), y + (x >> k), z - table[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + table[k]
        x = signed(x, 20)
        y = signed(y, 20)
    return z & 0xFFFF


def stuck_bits(stages):
    """Every bit of x and y stuck at 0 or 1 ahead of micro-rotations 1 to
    S - 2. Ahead of the last one only the sign of y is used."""
    faults = [(register, stage, bit, value)
              for register in "xy" for stage in range(1, stages - 1) for bit in range(20) for value in (0, 1)]
    return faults + [("y", stages - 1, 19, 0), ("y", stages - 1, 19, 1)]


def revealed(states, angle, faults, table):
    return {fault for fault in faults if faulty_angle(states, fault, table) not in (None, angle)}


def shown(samples, faults, stages):
    table = core.cordic_table(stages)
    found = set()
    for i, q in samples:
        states, angle = cordic_states(i, q, stages)
        found |= revealed(states, angle, set(faults) - found, table)
    return found


def cordic_candidates(stages, directions=CORDIC_DIRECTIONS, radii=CORDIC_RADII):
    """Runs of radii along directions whose angle is a signed sum of the first
    S - 1 or S - 2 table steps, so that y ends close to 0 and a carry anywhere
    in x can flip the last decisions. The direction is rotated with 12
    fraction bits and rounded once."""
    x = 0x9E3779B9
    for _ in range(directions):
        x = xorshift(x)
        signs = x
        x = xorshift(x)
        quadrant = x % 4
        x = xorshift(x)
        first = 2048 + x % (17800 - radii)
        x = xorshift(x)
        depth = stages - 1 - x % 2
        for radius in range(first, first + radii):
            i, q = radius << 12, 0
            for k in range(depth):
                if signs >> k & 1:
                    i, q = i - (q >> k), q + (i >> k)
                else:
                    i, q = i + (q >> k), q - (i >> k)
            i, q = (i + 2048) >> 12, (q + 2048) >> 12
            for _ in range(quadrant):
                i, q = -q, i
            yield i, q


def cordic_samples(stages=core.CORDIC_STAGES, count=CORDIC_SAMPLES):
    table = core.cordic_table(stages)
    faults = set(stuck_bits(stages))
    plan = [(COSINE[index] >> shift, SINE[index] >> shift) for index in range(1024) for shift in range(3)]
    missed = faults - shown(plan, faults, stages)

    # The bits that the stimulus misses first, then any bit, then plain samples
    chosen = []
    for targets in (missed, faults, None):
        remaining = targets - shown(chosen, targets, stages) if targets else None
        for i, q in cordic_candidates(stages):
            if len(chosen) == count or remaining == set():
                break
            states, angle = cordic_states(i, q, stages)
            if angle == 0 or (i, q) in chosen:
                continue
            hits = revealed(states, angle, remaining, table) if targets else None
            if hits or not targets:
                chosen.append((i, q))
            if hits:
                remaining -= hits
    return chosen


# OUTPUT

def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def generate(folder, report=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "sine_table.hex", [f"// {GENERATED}"] + sine_table_lines())
    write_lines(folder / "cordic_samples.hex",
                [f"// {GENERATED}"] + [f"{i & 0xFFFF:04x} {q & 0xFFFF:04x}" for i, q in cordic_samples()])

    total = 0
    for build in SCENARIOS:
        scenario = build()
        write_lines(folder / f"{scenario.name}.scn", scenario.lines())
        text = (folder / f"{scenario.name}.scn").read_text()
        result = run(parse(text, scenario.name))
        write_lines(folder / f"{scenario.name}.exp", result.exp_lines())
        write_lines(folder / f"{scenario.name}.mon", result.mon_lines())
        total += result.cycles
        if report:
            values = dict(result.expected)
            report(f"{scenario.name:9s} frames {result.frames:5d}  cycles {result.cycles:7d}  "
                   f"updates {values[core.UPDATE_COUNT]:6d}  pairs {values[core.PAIR_COUNT]:5d}  "
                   f"drops {values[core.PAIR_DROP_COUNT]:3d}  status {values[core.STATUS]:02x}")
    if report:
        report(f"total cycles {total}")


def differences(expected_folder, actual_folder):
    expected_folder = Path(expected_folder)
    actual_folder = Path(actual_folder)
    expected = {path.name for path in expected_folder.iterdir() if path.is_file()}
    actual = {path.name for path in actual_folder.iterdir() if path.is_file()}
    problems = [f"{name}: missing" for name in sorted(expected - actual)]
    problems += [f"{name}: not made by the generator" for name in sorted(actual - expected)]
    for name in sorted(expected & actual):
        if not filecmp.cmp(expected_folder / name, actual_folder / name, shallow=False):
            old = (actual_folder / name).read_text().splitlines()
            new = (expected_folder / name).read_text().splitlines()
            line = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            problems.append(f"{name}: differs from line {line + 1}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with FOLDER")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.folder, print)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        problems = differences(scratch, arguments.folder)
    for problem in problems:
        print(f"{arguments.folder}/{problem}")
    print("cases up to date" if not problems else "cases out of date")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
