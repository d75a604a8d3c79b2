#!/usr/bin/env python3
"""Generate the testbench vector cases in tests/cases/ from the reference model.

Every file in tests/cases/workload/ and tests/cases/short/ is written by this
script and must not be edited by hand.  The output is seeded and does not
change between runs:

    python3 tests/cases/gen_cases.py            rewrite every case
    python3 tests/cases/gen_cases.py --check    fail if a committed file differs
"""

import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.dessiatine_model import (IDENTITY, Sample, normalise, output_word, pack_complex,  # noqa: E402
                                    run_datapath, stim_word, table_address)
from model.table import make_table  # noqa: E402

CASES = Path(__file__).resolve().parent
R0 = 0x5A82
PAPR_DB = 8.0
CLIP_LEVEL = 0.98 * 32768
FILLED_TAPS = 2             # taps 2 to 7 stay zero, so a case holds at TAPS = 2 and 3
CORNERS = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768),
           (-32768, 0), (0, -32768), (32767, 0), (0, 32767)]
ZERO_PATTERN = [(3, 0), (0, 0), (-3, 0), (0, 3), (0, 0), (0, -3), (0, 0), (0, 0), (1, 0), (0, 0)]


# SIGNALS

def ofdm(rng, count):
    """OFDM-like signal, 600 of 1,024 subcarriers, hard-clipped to the PAPR target."""
    blocks = []
    for _ in range(math.ceil(count / 1024)):
        spectrum = np.zeros(1024, dtype=complex)
        used = np.r_[1:301, 724:1024]
        spectrum[used] = (rng.integers(0, 2, used.size) * 2 - 1) + 1j * (rng.integers(0, 2, used.size) * 2 - 1)
        blocks.append(np.fft.ifft(spectrum))
    signal = np.concatenate(blocks)[:count]

    clip = np.sqrt(np.mean(np.abs(signal) ** 2)) * 10 ** (PAPR_DB / 20)
    magnitude = np.abs(signal)
    signal = np.where(magnitude > clip, signal * clip / np.maximum(magnitude, 1e-30), signal)
    signal *= CLIP_LEVEL / clip
    return [(int(round(value.real)), int(round(value.imag))) for value in signal]


def sweep(points_per_entry, segments):
    """Samples walking |s| through every entry of the given segments (k up to 15)."""
    samples = []
    turn = 0
    for k in segments:
        for entry in range(8):
            start, width = (1 + entry / 4, 0.25) if entry < 4 else (2 + (entry - 4) / 2, 0.5)
            for point in range(points_per_entry):
                m = start + width * (point + 0.5) / points_per_entry
                amplitude = math.sqrt(m * 2.0 ** 30 / 4 ** k)
                turn += 1
                # Above full scale on one axis only the diagonals are reachable.
                if amplitude > 32000:
                    angle = math.pi / 4 + (turn % 4) * math.pi / 2
                else:
                    angle = 2.39996 * turn
                i = round(amplitude * math.cos(angle))
                q = round(amplitude * math.sin(angle))
                if -32768 <= i <= 32767 and -32768 <= q <= 32767 and (i or q):
                    samples.append((i, q))
    return samples


def random_library(rng):
    library = [0] * 256
    for s in range(16):
        for m in range(FILLED_TAPS):
            base = IDENTITY if m == 0 else 0
            spread = 800 if m == 0 else 600
            c1 = (base + int(rng.integers(-spread, spread + 1)), int(rng.integers(-spread, spread + 1)))
            c3 = (int(rng.integers(-1200, 1201)), int(rng.integers(-1200, 1201)))
            library[16 * s + m] = pack_complex(c1)
            library[16 * s + 8 + m] = pack_complex(c3)
    return library


# CASE ASSEMBLY

def build_stim(rng, length, frame_spacing, inserts, gaps):
    """Return the stim lines and the PAPR of the OFDM signal under the inserts.

    inserts maps a line to a block of (i, q) samples and gaps maps a line to a
    count of invalid lines.  Frame lines must stay valid.
    """
    samples = ofdm(rng, length)
    envelope = np.hypot(*np.array(samples, dtype=float).T)
    papr = 20 * math.log10(envelope.max() / math.sqrt(np.mean(envelope ** 2)))
    valid = [1] * length
    for line, block in inserts.items():
        samples[line:line + len(block)] = block
    for line, count in gaps.items():
        for gap_line in range(line, line + count):
            valid[gap_line] = 0

    stim = []
    for line, (i, q) in enumerate(samples[:length]):
        frame = int(line % frame_spacing == 0)
        if frame and not valid[line]:
            raise ValueError(f"gap on frame line {line}")
        if not valid[line]:
            i, q = (int(value) for value in rng.integers(-32768, 32768, 2))
        stim.append(Sample(valid[line], frame, i, q))
    return stim, papr


def make_case(name, seed, length, frame_spacing, second_commit, inserts, gaps):
    rng = np.random.default_rng(seed)
    table = make_table(R0)
    library1 = random_library(rng)
    library2 = random_library(rng)
    first_sets, second_sets = rng.choice(16, size=(2, 2), replace=False)
    stim, papr = build_stim(rng, length, frame_spacing, inserts, gaps)
    commits = [(0, int(first_sets[0]), int(first_sets[1])),
               (second_commit, int(second_sets[0]), int(second_sets[1]))]

    outputs, capture = run_datapath(stim, table, library1, library2, R0, commits, taps=2)
    deeper, _ = run_datapath(stim, table, library1, library2, R0, commits, taps=3)
    assert outputs == deeper

    files = {
        "table.hex": [f"{word:07x}" for word in table],
        "lib1.hex": [f"{word:08x}" for word in library1],
        "lib2.hex": [f"{word:08x}" for word in library2],
        "params.hex": [f"{R0:04x}",
                       f"{commits[0][2]:x}{commits[0][1]:x}",
                       f"{commits[1][2]:x}{commits[1][1]:x}",
                       f"{second_commit:04x}",
                       f"{len(stim):04x}",
                       f"{len(outputs):04x}"],
        "stim.hex": [f"{stim_word(sample):09x}" for sample in stim],
        "expect.hex": [f"{output_word(output):017x}" for output in outputs],
        "sep.hex": [f"{word:016x}" for word in capture],
    }

    addresses = {table_address(*normalise(s.i * s.i + s.q * s.q))[0]
                 for s in stim if s.valid and (s.i or s.q)}
    summary = (f"{name}: {len(stim)} stim lines, {len(outputs)} expect lines, "
               f"{len(addresses)} table addresses, OFDM PAPR {papr:.1f} dB, "
               f"sets 0x{files['params.hex'][1]} then 0x{files['params.hex'][2]} at line {second_commit}")
    return files, addresses, summary


def workload():
    sweep_samples = sweep(4, range(16))
    inserts = {40: CORNERS, 60: ZERO_PATTERN, 100: sweep_samples,
               3100: CORNERS[::-1], 3150: ZERO_PATTERN, 3200: sweep_samples[::-1],
               5000: ZERO_PATTERN}
    gaps = {1500: 1, 1700: 5, 2500: 17, 3090: 2, 4500: 2, 5990: 3}
    return make_case("workload", 1, 6144, 1024, 3072, inserts, gaps)


def short():
    inserts = {10: CORNERS, 20: ZERO_PATTERN, 40: sweep(1, range(9)), 300: ZERO_PATTERN[:3]}
    gaps = {200: 1, 250: 3, 400: 2}
    return make_case("short", 2, 600, 256, 256, inserts, gaps)


# OUTPUT

def main():
    check = "--check" in sys.argv[1:]
    reachable = set(range(64)) - {5, 6, 7}
    mismatches = 0
    for files, addresses, summary in (workload(), short()):
        name = summary.split(":")[0]
        print(summary)
        if name == "workload" and addresses != reachable:
            raise SystemExit(f"workload misses table addresses {sorted(reachable - addresses)}")

        folder = CASES / name
        folder.mkdir(exist_ok=True)
        for filename, lines in files.items():
            text = "\n".join(lines) + "\n"
            path = folder / filename
            if check:
                if not path.exists() or path.read_text() != text:
                    print(f"differs: {path.relative_to(ROOT)}")
                    mismatches += 1
            else:
                path.write_text(text)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
