#!/usr/bin/env python3
import random
import sys
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.clip import run_with_flags  # noqa: E402
from model.dessiatine_model import IDENTITY, Sample, output_word, pack_complex, signed  # noqa: E402
from model.table import make_table  # noqa: E402

CASES = Path(__file__).resolve().parent
RELEASE_CASES = ROOT / "tests" / "cases"
TAPS = 2
R0 = 0x5A82
SAFE_R0 = 0x1000            # frame sample of a commit; no set pair reaches full scale from it

# Coefficient sets, the same in both libraries: tap 0 alone, no order-3 part.
GAINS = [(IDENTITY, 0), (0, -0x8000), (-0x8000, 0), (IDENTITY // 2, 0)]     # 1, -2j, -2 and 1/2
SET_PAIRS = [(0, 0), (1, 0), (0, 1), (2, 0), (0, 2), (3, 0), (0, 3)]

KIND_EDGE = 0               # one branch alone or both, for the edge checks
KIND_COMPONENT = 1          # one component of one branch at one limit
KIND_NEAR = 2               # one bit away from full scale, must not clip

LIMITS = (32767, -32768)

# Register amplitudes are tried from the largest magnitude down, where full
# scale lies.
CANDIDATES = sorted(range(65536), key=lambda r0: (-abs(signed(r0, 16)), r0))


# RELEASE 1.0 CASES
# Flags of every output of the committed release 1.0 cases, whose own
# generator guards their files.

def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def release_case(name):
    folder = RELEASE_CASES / name
    params = read_words(folder / "params.hex")
    stim = [Sample(word >> 32 & 1, word >> 33 & 1, signed(word, 16), signed(word >> 16, 16))
            for word in read_words(folder / "stim.hex")]
    commits = [(0, params[1] & 15, params[1] >> 4), (params[3], params[2] & 15, params[2] >> 4)]
    outputs, flags, _ = run_with_flags(stim, read_words(folder / "table.hex"), read_words(folder / "lib1.hex"),
                                       read_words(folder / "lib2.hex"), params[0], commits, TAPS)
    if [output_word(output) for output in outputs] != read_words(folder / "expect.hex"):
        raise SystemExit(f"the model no longer gives tests/cases/{name}/expect.hex")
    clipped = sum(1 for value in flags if value)
    summary = f"{name}: {len(flags)} outputs, {clipped} with a branch at full scale"
    return {"clip.hex": [f"{value:x}" for value in flags]}, summary


# CLIP CASE

def library():
    words = [0] * 256
    for index, gain in enumerate(GAINS):
        words[16 * index] = pack_complex(gain)
    return words


LIBRARY = library()
TABLE = make_table(R0)


@lru_cache(maxsize=None)
def zero_sample(set1, set2, r0):
    """Branch outputs and flags of one valid zero sample under the given sets."""
    rng = random.Random(r0 << 8 | set1 << 4 | set2)
    earlier = Sample(1, 0, rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    results = []
    for stim in ([Sample(1, 1, 0, 0)], [earlier, Sample(1, 1, 0, 0)]):
        outputs, flags, _ = run_with_flags(stim, TABLE, LIBRARY, LIBRARY, r0, [(len(stim) - 1, set1, set2)], TAPS)
        results.append((outputs[-1].y1, outputs[-1].y2, flags[-1]))
    # Tap 1 is zero in every set, so the sample before must not matter.
    assert results[0] == results[1]
    return results[0]


def components(y1, y2):
    return [y1[0], y1[1], y2[0], y2[1]]


def one_bit_off():
    return sorted({signed(limit ^ (1 << bit), 16) for limit in (0x7FFF, 0x8000) for bit in range(16)})


def find_entry(wanted, pairs=SET_PAIRS, candidates=CANDIDATES):
    for r0 in candidates:
        for set1, set2 in pairs:
            y1, y2, flags = zero_sample(set1, set2, r0)
            if wanted(y1, y2, flags):
                return set1, set2, r0, y1, y2, flags
    return None


def entry_word(kind, set1, set2, r0, y1, y2, flags):
    return (kind << 92 | flags << 88 | set2 << 84 | set1 << 80 | r0 << 64
            | pack_complex(y2) << 32 | pack_complex(y1))


def clip_case():
    entries = []

    # One branch alone and both, under the reset sets.
    for flags_wanted in (1, 2, 3):
        found = next((r0 for r0 in CANDIDATES if zero_sample(0, 0, r0)[2] == flags_wanted), None)
        if found is None:
            raise SystemExit(f"no register amplitude gives flags {flags_wanted} under the reset sets")
        entries.append((KIND_EDGE, 0, 0, found) + zero_sample(0, 0, found))

    # Every component at each limit with nothing else at full scale.
    for place in range(4):
        for limit in LIMITS:
            def wanted(y1, y2, flags, place=place, limit=limit):
                values = components(y1, y2)
                return values[place] == limit and sum(value in LIMITS for value in values) == 1
            found = find_entry(wanted)
            if found is None:
                raise SystemExit(f"no zero sample puts component {place} alone at {limit}")
            entries.append((KIND_COMPONENT,) + found)

    # Values one bit away from full scale in the imaginary part of each branch,
    # with the other branch halved where it would clip at identity. A zero
    # sample gives x1 = (0, r0) and x2 = (0, sat16(-r0)), so only those two amplitudes
    # are tried.
    for value in one_bit_off():
        amplitudes = (value & 0xFFFF, -value & 0xFFFF)
        for place, pairs in ((1, [(0, 0), (0, 3)]), (3, [(0, 0), (3, 0)])):
            def wanted(y1, y2, flags, place=place, value=value):
                return components(y1, y2)[place] == value and flags == 0
            found = find_entry(wanted, pairs, amplitudes)
            if found is None:
                raise SystemExit(f"no zero sample puts component {place} at {value} without a clip")
            if (KIND_NEAR,) + found not in entries:
                entries.append((KIND_NEAR,) + found)

    # Sets of each group in the order the bench commits them, the reset sets first.
    entries.sort(key=lambda entry: (SET_PAIRS.index((entry[1], entry[2])), entry[0]))
    words = [entry_word(*entry) for entry in entries]
    files = {
        "lib.hex": [f"{word:08x}" for word in LIBRARY],
        "params.hex": [f"{len(words):04x}", f"{SAFE_R0:04x}"],
        "entries.hex": [f"{word:024x}" for word in words],
    }
    for set1, set2 in {(entry[1], entry[2]) for entry in entries}:
        y1, y2, flags = zero_sample(set1, set2, SAFE_R0)
        assert flags == 0 and max(abs(value) for value in components(y1, y2)) < 16384
    kinds = [sum(1 for entry in entries if entry[0] == kind) for kind in (KIND_EDGE, KIND_COMPONENT, KIND_NEAR)]
    summary = (f"clip: {len(words)} zero samples ({kinds[0]} for the edge checks, {kinds[1]} single components, "
               f"{kinds[2]} next to full scale) over set pairs "
               f"{sorted({(entry[1], entry[2]) for entry in entries}, key=SET_PAIRS.index)}")
    return files, summary


# OUTPUT

def main():
    check = "--check" in sys.argv[1:]
    mismatches = 0
    cases = [("workload",) + release_case("workload"), ("short",) + release_case("short"), ("clip",) + clip_case()]
    for name, files, summary in cases:
        print(summary)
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
