import math
import os
import random
import subprocess
from pathlib import Path

import pytest

import pn_tracker_model as core

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "model" / "cordic_bounds.c"
PROGRAM = ROOT / "build" / "model" / "cordic_bounds"
THREADS = 4
STAGES = (12, 14, 16)

# largest error in LSB by magnitude band, rounded up to 0.1 LSB
BANDS = (16384, 4096, 1024, 64, 0)
BOUNDS = {
    12: (7.2, 8.1, 12.8, 136.5, 1793),
    14: (4.1, 5.0, 11.0, 140.5, 1797),
    16: (3.8, 4.5, 12.0, 141.5, 1798),
}

# An error closer than this to a 0.1 LSB edge could round either way between
# libm builds, so such a figure is refused rather than compared.
MARGIN = 1e-6

# make model-bounds-fault damages the program's angle table through this
# variable, to show both checks failing.
TABLE = os.environ.get("CORDIC_TABLE")

CORNERS = [(i, q) for i in (-32768, -32767, -1, 0, 1, 32767) for q in (-32768, -32767, -1, 0, 1, 32767)]
CORNERS += [(-64, 22), (-794, -743), (-1, -2), (2, -1), (-3, 0), (0, -3), (5, 5), (-5, 5)]


def run_program(arguments, text=None):
    command = [str(PROGRAM)] + (["--table", TABLE] if TABLE else []) + arguments
    result = subprocess.run(command, input=text, capture_output=True, text=True, check=False)
    assert result.returncode == 0, f"{' '.join(command)} ended with {result.returncode}: {result.stderr}"
    lines = result.stdout.splitlines()
    assert lines and lines[0].startswith("table "), f"no table line: {result.stdout[:200]}"
    return [int(word) for word in lines[0].split()[1:]], lines[1:]


def python_error(i, q, stages):
    exact = math.atan2(q, i) * 65536 / (2 * math.pi)
    return abs((core.cordic_vectoring(i, q, stages) - exact + 32768) % 65536 - 32768)


def tenths_up(error):
    return math.ceil(error * 10)


def on_diagonal_or_axis(i, q):
    return i == 0 or q == 0 or abs(i) == abs(q)


@pytest.fixture(scope="module")
def program():
    PROGRAM.parent.mkdir(parents=True, exist_ok=True)
    # no FMA contraction and no host tuning
    command = ["gcc", "-O2", "-ffp-contract=off", "-Wall", "-Wextra", "-Werror", "-pthread",
               "-o", str(PROGRAM), str(SOURCE), "-lm"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stderr
    return PROGRAM


def random_inputs(count):
    generator = random.Random(0x5EED)
    inputs = {}
    while len(inputs) < count:
        shift = generator.randrange(16)
        i = generator.randrange(-32768, 32768) >> shift
        q = generator.randrange(-32768, 32768) >> shift
        if (i, q) not in CORNERS:
            inputs[i, q] = None
    return list(inputs)


# ANGLES AGAINST THE MODEL

@pytest.fixture(scope="module")
def program_angles(program):
    inputs = CORNERS + random_inputs(4096)
    text = "".join(f"{i} {q}\n" for i, q in inputs)
    table, lines = run_program(["--angles", *map(str, STAGES)], text)
    assert len(lines) == len(inputs)
    angles = {}
    for line, (i, q) in zip(lines, inputs):
        words = [int(word) for word in line.split()]
        assert words[:2] == [i, q], line
        assert len(words) == 2 + len(STAGES), line
        angles[i, q] = dict(zip(STAGES, words[2:]))
    return table, angles


def test_program_table_is_the_model(program_angles):
    table, _ = program_angles
    assert table == core.cordic_table(max(STAGES))


@pytest.mark.parametrize("stages", STAGES)
def test_program_angles_are_the_model(program_angles, stages):
    _, angles = program_angles
    misses = [(i, q, angle[stages], core.cordic_vectoring(i, q, stages))
              for (i, q), angle in angles.items() if angle[stages] != core.cordic_vectoring(i, q, stages)]
    assert not misses, f"{len(misses)} of {len(angles)} angles differ (I, Q, program, model): {misses[:5]}"


# BOUNDS OVER ALL INPUTS

def test_error_bounds_by_magnitude(program):
    _, lines = run_program(["--threads", str(THREADS), *map(str, STAGES)])
    assert lines[0].split() == ["stages", "band", "error", "rounded", "i", "q", "angle", "margin"]

    figures = {}
    misses = []
    for line in lines[1:]:
        words = line.split()
        assert len(words) == 8, f"unparsed line: {line}"
        stages, band, i, q, angle = (int(words[index]) for index in (0, 1, 4, 5, 6))
        error = float(words[2])
        assert (stages, band) not in figures, f"repeated band: {line}"
        figures[stages, band] = tenths_up(error)

        if words[7] == "exact":
            assert on_diagonal_or_axis(i, q), f"exact margin on an inexact input: {line}"
        elif float(words[7]) < MARGIN:
            misses.append(f"S={stages} band {band}: error {error} lies within {words[7]} LSB of a rounding edge")

        # the reported input, again in the model
        reference = python_error(i, q, stages)
        if core.cordic_vectoring(i, q, stages) != angle or abs(reference - error) > 1e-9:
            misses.append(f"S={stages} band {band}: the model gives angle {core.cordic_vectoring(i, q, stages)}, "
                          f"error {reference!r} for I = {i}, Q = {q}")
        assert f"{figures[stages, band] / 10:.1f}" == words[3], line

        expected = round(BOUNDS[stages][BANDS.index(band)] * 10)
        if figures[stages, band] != expected:
            misses.append(f"S={stages} band {band}: {figures[stages, band] / 10:.1f} LSB against the "
                          f"specification's {expected / 10:.1f} (I = {i}, Q = {q}, error {error})")

    assert sorted(figures) == sorted((stages, band) for stages in STAGES for band in BANDS)
    assert not misses, "\n".join(misses)
