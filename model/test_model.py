import math
import shutil
from pathlib import Path

import pytest

import generate_cases
import pn_tracker_model as core
import scenario as scenario_module
from pn_tracker_model import Correlator, PairFifo, TimingError, Tracker
from scenario import Scenario, parse, run
from stimulus import COSINE, SINE, sample, signed, sine_table_lines, tone_step, xorshift

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def angle_error(i, q, stages=core.CORDIC_STAGES):
    exact = math.atan2(q, i) * 65536 / (2 * math.pi)
    return (core.cordic_vectoring(i, q, stages) - exact + 32768) % 65536 - 32768


def small_run(tones, tone_count=32, decimation=None, end=120, noise=2):
    scenario = Scenario("unit", seed=0x1234567, noise=noise, phase_b=0x0100, tones=tone_count)
    generate_cases.start(scenario, tones, tone_count=tone_count, decimation=decimation)
    scenario.end = end
    return scenario


@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    generate_cases.generate(folder)
    return folder


# STIMULUS

def test_sine_table():
    lines = sine_table_lines()
    assert len(lines) == 1024
    assert (SINE[0], SINE[256], SINE[768]) == (0, 32767, -32767)
    assert COSINE[0] == 32767 and COSINE[512] == -32767
    assert lines[768] == "8001"


def test_xorshift_sequence():
    assert xorshift(1) == 0x00042021
    assert xorshift(0x00042021) == 0x04080601


def test_sample_by_hand():
    # tone 5, frame 2: theta = 5 * 40503 - 2 * 3 * 61 = 5541 mod 2^16, na = -1, nb = -128 >>> 1
    channel_a, channel_b = sample(5, 2, 0x000080FF, 1, 0x0100)
    index_a = (5541 - 1) >> 6
    index_b = (5541 + 0x4000 + 0x0100 - 64) >> 6
    assert channel_a == (COSINE[index_a] >> 2, SINE[index_a] >> 2)
    assert channel_b == (COSINE[index_b] >> 2, SINE[index_b] >> 2)


# PHASE DETECTOR

def test_cordic_table():
    assert core.cordic_table(14) == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


# worst angle error in LSB for each stage count
ACCURACY = {12: 7, 14: 4, 16: 3}


@pytest.mark.parametrize("stages, limit", ACCURACY.items())
def test_cordic_accuracy(stages, limit):
    for amplitude in (32767, 8191):
        for step in range(4096):
            turn = 2 * math.pi * step / 4096
            i = round(amplitude * math.cos(turn))
            q = round(amplitude * math.sin(turn))
            assert abs(angle_error(i, q, stages)) <= limit, (i, q)


def test_cordic_on_stimulus_samples():
    for index in range(1024):
        for shift in range(3):
            error = angle_error(COSINE[index] >> shift, SINE[index] >> shift)
            assert abs(error) <= ACCURACY[core.CORDIC_STAGES]


def test_cordic_corners():
    assert core.cordic_vectoring(0, 0) == 0
    for i, q in ((-32768, 0), (-32768, -32768), (0, -32768)):
        assert abs(angle_error(i, q)) <= ACCURACY[core.CORDIC_STAGES]


def read_cordic_samples():
    lines = (CASES / "cordic_samples.hex").read_text().splitlines()[1:]
    return [tuple(signed(int(word, 16), 16) for word in line.split()) for line in lines]


def test_cordic_samples_match_the_model():
    samples = read_cordic_samples()
    assert len(samples) == len(set(samples)) == generate_cases.CORDIC_SAMPLES
    for i, q in samples:
        _, angle = generate_cases.cordic_states(i, q, core.CORDIC_STAGES)
        assert angle == core.cordic_vectoring(i, q) != 0


def test_cordic_samples_show_stuck_bits():
    # Bits 1 to 17 of x and y ahead of rotations 3 to S - 3. The sine-table
    # stimulus misses some of them, for example bit 1 of x ahead of rotation 9.
    stages = core.CORDIC_STAGES
    faults = [(register, stage, bit, value) for register, stage, bit, value in generate_cases.stuck_bits(stages)
              if 3 <= stage <= stages - 3 and 1 <= bit <= 17]
    plan = [(COSINE[index] >> shift, SINE[index] >> shift) for index in range(1024) for shift in range(3)]
    assert ("x", 9, 1, 1) not in generate_cases.shown(plan, [("x", 9, 1, 1)], stages)
    assert generate_cases.shown(read_cordic_samples(), faults, stages) == set(faults)


# LOOP UPDATE

def test_loop_update_by_hand():
    error, phase, freq, total, count = core.loop_update(0x1234, 0x10000000, 0x000100, 5, 3, 0x2000, 0x0800, 0x0200)
    assert error == 0x234
    assert freq == 0x100 + (0x800 * 0x234 >> 12)
    assert phase == 0x10000000 + 0x10000 + 0x2000 * 0x234
    assert total == 5 + 0x234
    assert count == 0

    error, phase, freq, total, count = core.loop_update(0x0000, 0x00010000, 0, 0, 255, 0x0001, 0x0001, 0x0200)
    assert (error, freq, count) == (-1, 0xFFFFFF, 255)
    assert phase == 0x0000FFFF

    error, phase, freq, total, count = core.loop_update(0x8000, 0x0000FFFF, 0xFFFFFF, -(1 << 27), 0, 0, 0, 0xFFFF)
    assert error == -0x8000
    assert phase == 0x0000FEFF
    assert total == signed(-(1 << 27) - 0x8000, 28)
    assert count == 1


def test_loop_locks_on_clean_tone():
    tones = [0, 7, 15]
    result = run(small_run(tones, noise=7, end=400), trace=True)
    tracker = result.trackers[-1][1]
    for tone in tones:
        errors = [max(abs(a), abs(b)) for _, k, a, b, _ in tracker.trace if k == tone]
        assert tracker.lock_status[tone]
        assert max(errors[-64:]) < 128
        for freq in (tracker.state[tone][1], tracker.state[tone][4]):
            assert abs(signed(freq, 24) - tone_step(tone) * 256) < 512


def test_gains_use_every_byte():
    gains = [generate_cases.gain(tone) for tone in range(128)]
    for shift in (0, 16):
        assert len({gain >> shift & 0xFF for gain in gains}) > 64
    for shift in (8, 24):
        assert len({gain >> shift & 0xFF for gain in gains}) > 4
    assert all(0x2000 <= gain & 0xFFFF < 0x3000 and 0x0800 <= gain >> 16 < 0x1000 for gain in gains)


@pytest.mark.parametrize("mask", [0xFFFFFF00, 0xFF00FFFF])
def test_low_gain_bytes_reach_the_results(mask, monkeypatch):
    full = dict(run(small_run(range(32), end=150)).expected)
    monkeypatch.setattr(generate_cases, "gain", lambda tone, gain=generate_cases.gain: gain(tone) & mask)
    rounded = dict(run(small_run(range(32), end=150)).expected)
    assert full[core.UPDATE_COUNT] == rounded[core.UPDATE_COUNT]
    assert full != rounded


class SkippingCounter(Tracker):
    """Stores channel A's lock counter with bit 0 set, so that it skips values."""

    def process(self, tone, cycle, sample_a, sample_b, frame=None):
        if self.valid[tone]:
            self.state[tone][2] |= 1
        super().process(tone, cycle, sample_a, sample_b, frame)


def lock_words(result):
    values = dict(result.expected)
    return [values[core.LOCK_STATUS + w] for w in range(4)] + [values[core.LOCK_CHANGE + w] for w in range(4)]


@pytest.mark.parametrize("build", [generate_cases.workload, generate_cases.odd, generate_cases.changes])
def test_lock_words_follow_every_count(build, monkeypatch):
    exact = lock_words(run(build()))
    assert 0 < sum(bin(word).count("1") for word in exact[:4]) < 32 * 4
    monkeypatch.setattr(scenario_module, "Tracker", SkippingCounter)
    assert lock_words(run(build())) != exact


# STATE BANKING

@pytest.mark.parametrize("stages", [12, 14, 16])
def test_read_and_write_never_share_a_bank(stages):
    for count in range(32, 129):
        distance = core.latency(count)
        reads = {}
        writes = {}
        for frame in range(4):
            for tone in range(count):
                start = frame * count + tone
                read = start + stages - 1
                reads[read] = (tone, frame, core.state_address(tone, frame, count))
                writes[read + distance] = (tone, frame, core.state_address(tone, frame + 1, count))

        for cycle, (tone, frame, address) in reads.items():
            if cycle in writes:
                assert writes[cycle][2] >> 6 != address >> 6, (count, cycle)
        for cycle, (tone, frame, address) in writes.items():
            read = cycle - distance + count
            if read in reads:
                assert reads[read][:2] == (tone, frame + 1)
                assert reads[read][2] == address
        for frame in range(4):
            addresses = {core.state_address(tone, frame, count) for tone in range(count)}
            assert len(addresses) == count


# DECIMATOR

def test_dump_value_saturates():
    assert core.dump_value(1000, 3) == 125
    assert core.dump_value(-1, 4) == -1
    assert core.dump_value(32768 << 4, 4) == 32767
    assert core.dump_value((1 << 27) - 1, 12) == 32767
    assert core.dump_value(-(1 << 27), 12) == -32768
    assert core.dump_value(-(1 << 27), 0) == -32768


@pytest.mark.parametrize("shift", [0, 2])
def test_decimator_windows(shift):
    tones = list(range(32))
    result = run(small_run(tones, decimation=0x0004 | shift << 8, end=90), trace=True)
    tracker = result.trackers[-1][1]
    saturated = 0
    for tone in tones:
        updates = [(cycle // 32, a, b, entry) for cycle, k, a, b, entry in tracker.trace if k == tone]
        window = []
        first = True
        for frame, a, b, entry in updates:
            window.append((a, b))
            count = frame - 1                   # frame 0 goes to the TONE_COUNT write
            assert (entry is not None) == ((count + tone) % 16 == 15)
            if entry is None:
                continue
            if first:
                assert entry[0]
                first = False
            else:
                assert len(window) == 16
                value_a = core.dump_value(sum(a for a, _ in window), shift)
                value_b = core.dump_value(sum(b for _, b in window), shift)
                assert entry[:4] == (False, tone, value_a, value_b)
                if max(abs(value_a), abs(value_b)) >= 32767:
                    saturated += 1
            window = []
    if shift == 0:
        assert saturated > 0


# PAIR FIFO

def regular_pushes(count, decimation, frames, stages=core.CORDIC_STAGES):
    for frame in range(frames):
        for tone in range((decimation - 1 - frame) % decimation, count, decimation):
            yield frame * count + tone + stages - 1 + core.latency(count), tone


def test_fifo_depth_for_regular_sequences():
    for count in range(32, 129):
        for log2_d in range(4, 13):
            decimation = 1 << log2_d
            for gate_delay in (0, 2):
                fifo = PairFifo(gate_delay, 0)
                deepest = 0
                for cycle, tone in regular_pushes(count, decimation, decimation + 32):
                    assert fifo.push(cycle, (False, tone, 0, 0, 0)), (count, decimation)
                    deepest = max(deepest, len(fifo.entries))
                assert deepest <= 5, (count, decimation)


def test_fifo_push_against_full_and_pop():
    fifo = PairFifo(0, 100)
    for cycle in range(8):
        assert fifo.push(cycle, (False, cycle, 0, 0, 0))
    assert not fifo.push(50, (False, 8, 0, 0, 0))
    assert not fifo.push(100, (False, 9, 0, 0, 0))      # popped in the same cycle, still full
    assert fifo.push(101, (False, 10, 0, 0, 0))
    assert not fifo.push(102, (False, 11, 0, 0, 0))
    fifo.pop_through(math.inf)
    assert [when for when, _ in fifo.pops] == [100 + 16 * n for n in range(9)]


# CORRELATOR

def test_correlator_lags_by_hand():
    correlator = Correlator()
    correlator.take((True, 3, 0, 0), False)
    for n in range(10):
        correlator.take((False, 3, n + 1, 10 * (n + 1)), False)
    lag = correlator.acc[3]
    # R[l] = a[0] b[-l] + a[1] b[1 - l] with b[n] = 10 (n + 1) and b[<0] = 0
    assert lag[0 + 8] == 1 * 10 + 2 * 20
    assert lag[-8 + 8] == 1 * 90 + 2 * 100
    assert lag[-1 + 8] == 1 * 20 + 2 * 30
    assert lag[1 + 8] == 2 * 10
    assert lag[7 + 8] == 0
    assert correlator.pair_count == 10
    assert (correlator.monitor, correlator.monitor_tone) == (100 << 16 | 10, 3)


def test_correlator_hold_and_clear():
    correlator = Correlator()
    for n in range(9):
        correlator.take((False, 1, n + 1, 1), False)
    before = list(correlator.acc[1])
    correlator.take((False, 1, 7, 7), True)
    assert correlator.acc[1] == before
    assert correlator.history_a[1][0] == 7 and correlator.pair_count == 10

    correlator.take((True, 1, 0, 0), False)
    assert correlator.history_a[1] == [0] * 8 and correlator.history_b[1] == [0] * 16
    assert correlator.acc[1] == before and correlator.pair_count == 10


def test_correlator_saturates():
    correlator = Correlator()
    correlator.history_a[2][7] = -32768
    correlator.acc[2][8] = -(1 << 31) + 5
    correlator.history_b[2][7] = 32767
    correlator.take((False, 2, 0, 0), False)
    assert correlator.acc[2][8] == -(1 << 31)
    assert correlator.saturated


# FRAMES AND RESYNC

def test_sequence_error_and_resync():
    # Tone 29 of 33 is within L of the frame end, tone 5 is not.
    scenario = small_run(range(33), tone_count=33, end=50)
    scenario.errors = {10: [29], 20: [5]}
    scenario.write(30, core.TONE_COUNT, 33)
    result = run(scenario, trace=True)
    tracker = result.trackers[-1][1]
    active = [frame_active for _, frame_active, _ in tracker.frames]
    assert active[:13] == [False] + [True] * 10 + [False, True]
    assert active[20:23] == [True] * 3
    assert active[29:32] == [True, False, True]

    values = dict(result.expected)
    whole = 9 + 8 + 9 + 19
    assert values[core.SEQUENCE_ERRORS] == 2
    assert values[core.STATUS] == core.SEQ_ERROR
    assert values[core.FRAME_COUNT] == whole
    assert values[core.UPDATE_COUNT] == whole * 33 + 29 + 5

    # every tone's first dump after a restart is a clear token
    for restart in (12, 21, 31):
        first = {}
        for cycle, tone, _, _, entry in tracker.trace:
            if entry and cycle // 33 >= restart and tone not in first:
                first[tone] = entry
        assert len(first) == 33 and all(entry[0] for entry in first.values())


def test_reset_sweep_blocks_pops():
    scenario = generate_cases.overflow()
    result = run(scenario)
    reset_frame, tracker = result.trackers[-1]
    pops = tracker.path.pops(0)
    assert pops[0][0] == reset_frame * 128 + core.SWEEP_CYCLES + 1
    values = dict(result.expected)
    assert values[core.PAIR_DROP_COUNT] > 8
    assert values[core.STATUS] & core.PAIR_DROP


def test_hold_changes_the_result():
    scenario = generate_cases.overflow()
    held = dict(run(scenario).expected)
    scenario.writes[204] = [(core.CONTROL, core.RUN)]
    scenario.writes[236] = [(core.CONTROL, 0)]
    free = dict(run(scenario).expected)
    assert held[core.PAIR_COUNT] == free[core.PAIR_COUNT]
    assert held != free


def test_hold_change_under_traffic_is_refused():
    scenario = small_run(range(32), decimation=0x0004, end=60)
    scenario.write(30, core.CONTROL, core.RUN | core.CORR_HOLD)
    with pytest.raises(TimingError):
        run(scenario)


# GAIN WRITES AROUND THE STATE READ

def gain_tones(scenario, cycle):
    return {tone for items in scenario.gains.values() for tone, landing, _ in items if landing == cycle}


def lags_changed(scenario, late):
    """Tones whose lags change when every GAIN write takes effect LATE cycles later."""
    expected = run(scenario).expected
    moved = run(scenario, gain_late=late).expected
    return {(address - core.ACC) // 16 for (address, value), (_, other) in zip(expected, moved)
            if address >= core.ACC and value != other}


# Tones are independent, so a tone's lags show its own writes alone
def test_gain_write_one_cycle_late_is_seen():
    scenario = generate_cases.gains()
    assert lags_changed(scenario, 1) == gain_tones(scenario, 9) == set(range(128))


def test_gain_write_one_cycle_early_is_seen():
    scenario = generate_cases.gains()
    assert lags_changed(scenario, -1) == gain_tones(scenario, 10) == set(range(128))


def test_gain_write_in_the_state_read_cycle_is_seen():
    scenario = generate_cases.gains()
    scenario.gains = {frame: items for frame, items in scenario.gains.items() if items[0][1] != 10}
    assert lags_changed(scenario, -2) == gain_tones(scenario, 11) == {87}


def test_gain_landing_in_c_minus_3_waits_for_the_next_update():
    results = {}
    for cycle in (9, 10, 24):
        scenario = generate_cases.gains()
        frame = max(scenario.gains)
        (tone, landing, data), = scenario.gains[frame]
        assert landing == 10
        scenario.gains[frame] = [(tone, cycle, data)]
        results[cycle] = run(scenario).expected
    assert results[10] == results[24] != results[9]


def test_gain_lines_need_an_unbroken_count():
    scenario = small_run(range(31), end=60)
    scenario.gain(20, 5, 8, 0x01000100)
    scenario.gain(23, 6, 8, 0x01000100)
    scenario.write(22, core.DECIMATION, 0x0405)
    with pytest.raises(ValueError) as refusal:
        run(scenario)
    message = str(refusal.value)
    assert "every tone enabled" in message and "too close" in message and "gain line of frame 20" in message


# SCENARIO FILES

def test_parser_refuses_unknown_lines():
    with pytest.raises(ValueError):
        parse("seed 1\nnoise 2 3\n")
    with pytest.raises(ValueError):
        parse("seed 1\nwait 3\n")


def test_scenario_check_refuses_unsafe_lines():
    scenario = small_run(range(32), end=60)
    scenario.write(10, core.GAIN + 3, 0x01000100)
    scenario.lengths[20] = 40
    scenario.errors[30] = [0]
    with pytest.raises(ValueError) as refusal:
        run(scenario)
    message = str(refusal.value)
    assert "register 0083" in message and "length 40" in message and "tone 0 of frame 30" in message


def test_scenario_reads_are_checked():
    scenario = small_run(range(32), end=60)
    scenario.read(10, core.GAIN + 3, 0)
    scenario.read(20, core.UPDATE_COUNT, 0)
    with pytest.raises(ValueError, match="register 0008 has no single value"):
        run(scenario)

    scenario = small_run(range(32), end=60)
    scenario.read(10, core.GAIN + 3, 0)
    scenario.write(10, core.CONTROL, core.RUN)
    with pytest.raises(ValueError, match="too many accesses land in frame 9"):
        run(scenario)

    scenario = small_run(range(32), tone_count=32, decimation=0x0405, end=60)
    scenario.read(10, core.DECIMATION, 0x0404)
    with pytest.raises(ValueError, match="read of 0003 for frame 10 returns 00000405, not 00000404"):
        run(scenario)


def test_scenario_lines_round_trip():
    for build in generate_cases.SCENARIOS:
        scenario = build()
        assert parse("\n".join(scenario.lines()), scenario.name).lines() == scenario.lines()


def test_cases_are_up_to_date(fresh_cases):
    assert generate_cases.differences(fresh_cases, CASES) == []


def test_stale_case_is_reported(fresh_cases, tmp_path):
    stale = tmp_path / "stale"
    shutil.copytree(fresh_cases, stale)
    lines = (stale / "workload.exp").read_text().splitlines()
    address, data = lines[1].split()
    lines[1] = f"{address} {int(data, 16) ^ 1:08x}"
    (stale / "workload.exp").write_text("\n".join(lines) + "\n")
    (stale / "n32.mon").unlink()
    assert generate_cases.differences(fresh_cases, stale) == ["n32.mon: missing", "workload.exp: differs from line 2"]
