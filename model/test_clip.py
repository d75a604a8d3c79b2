from pathlib import Path

import pytest

from model.clip import (CLIP1, CLIP2, CLIP_BITS, IDLE_PORTS, IRQ_LEVEL_DELAY, STICKY_DELAY, PortState, clip_field,
                        clip_flags, clip_trace, full_scale, port_flags, run_with_flags, status_bits)
from model.dessiatine_model import IDENTITY, Output, Sample, pack_complex, run_datapath, signed
from model.table import make_table

ROOT = Path(__file__).resolve().parents[1]
R0 = 0x5A82
LENGTH = 16
EDGE = 5


def one_bit_off():
    values = set()
    for limit in (0x7FFF, 0x8000):
        for bit in range(16):
            values.add(limit ^ (1 << bit))
    return sorted(values)


def ports_with(edge, ports, length=LENGTH):
    trace = [IDLE_PORTS] * length
    trace[edge] = ports
    return trace


def clipped_ports(flags):
    y1 = (0, 0x7FFF) if flags & 1 else (0, 0x7FFE)
    y2 = (0x8000, 0) if flags & 2 else (0x8001, 0)
    return PortState(1, y1, y2)


# FLAGS

@pytest.mark.parametrize("value", [0x7FFF, 0x8000, 32767, -32768])
def test_full_scale_values(value):
    assert full_scale(value)


@pytest.mark.parametrize("value", one_bit_off() + [0, 1, -1, 0x5A82])
def test_values_next_to_full_scale(value):
    assert not full_scale(value)


def test_either_component_clips_its_branch():
    assert clip_flags((0x7FFF, 0), (0, 0)) == 1
    assert clip_flags((0, 0x8000), (0, 0)) == 1
    assert clip_flags((0, 0), (0x8000, 0)) == 2
    assert clip_flags((0, 0), (0x7FFE, 0x7FFF)) == 2
    assert clip_flags((0x8000, 0x8000), (0x7FFF, 0x7FFF)) == 3
    assert clip_flags((0x7FFE, 0x8001), (0x8001, 0x7FFE)) == 0


def test_output_without_valid_has_no_flags():
    assert port_flags(PortState(0, (0x7FFF, 0x7FFF), (0x8000, 0x8000))) == 0
    assert port_flags(PortState(1, (0x7FFF, 0x7FFF), (0x8000, 0x8000))) == 3


def test_status_field():
    assert status_bits(3) == CLIP_BITS == 0x600
    assert clip_field(0x0080_0400) == 2
    assert clip_field(1 << CLIP1) == 1 and clip_field(1 << CLIP2) == 2


# STICKY BITS

@pytest.mark.parametrize("flags", [1, 2, 3])
def test_sticky_bit_two_edges_after_the_port(flags):
    trace = clip_trace(ports_with(EDGE, clipped_ports(flags)))
    assert trace.events[EDGE] == 0 and trace.events[EDGE + 1] == flags
    assert trace.sticky[EDGE + STICKY_DELAY - 1] == 0
    assert trace.sticky[EDGE + STICKY_DELAY] == flags
    assert trace.sticky[-1] == flags


def test_irq_level_follows_one_edge_later():
    enables = [3] * LENGTH
    trace = clip_trace(ports_with(EDGE, clipped_ports(2)), enables=enables)
    assert trace.irq_level[EDGE + IRQ_LEVEL_DELAY - 1] == 0
    assert trace.irq_level[EDGE + IRQ_LEVEL_DELAY] == 1


@pytest.mark.parametrize("enable, level", [(0, 0), (1, 0), (2, 1), (3, 1)])
def test_irq_level_with_each_enable(enable, level):
    trace = clip_trace(ports_with(EDGE, clipped_ports(2)), enables=[enable] * LENGTH)
    assert trace.irq_level[-1] == level


def test_invalid_full_scale_output_never_sets():
    ports = ports_with(EDGE, PortState(0, (0x7FFF, 0x8000), (0x8000, 0x7FFF)))
    trace = clip_trace(ports)
    assert set(trace.sticky) == {0}


@pytest.mark.parametrize("offset, kept", [(-1, 1), (0, 1), (1, 0)])
def test_set_wins_over_a_clear_at_the_same_edge(offset, kept):
    clear_edge = EDGE + STICKY_DELAY + offset
    clears = [0] * LENGTH
    clears[clear_edge] = 3
    trace = clip_trace(ports_with(EDGE, clipped_ports(1)), clears=clears)
    assert trace.sticky[-1] == kept


def test_clear_of_one_bit_keeps_the_other():
    clears = [0] * LENGTH
    clears[EDGE + 4] = 1
    trace = clip_trace(ports_with(EDGE, clipped_ports(3)), clears=clears)
    assert trace.sticky[EDGE + 3] == 3
    assert trace.sticky[EDGE + 4] == 2


def test_core_reset_clears_events_and_bits():
    ports = [clipped_ports(3)] * LENGTH
    resets = [0] * LENGTH
    resets[8] = 1
    trace = clip_trace(ports, resets=resets, enables=[3] * LENGTH)
    assert trace.sticky[7] == 3 and trace.irq_level[7] == 1
    assert (trace.events[8], trace.sticky[8], trace.irq_level[8]) == (0, 0, 0)
    assert trace.sticky[9] == 0 and trace.sticky[10] == 3


def test_one_edge_reset_on_a_clipped_sample_sets_nothing():
    # The sample at edge 6 is dropped by the reset, and the one at edge 5 had its event cleared.
    ports = [IDLE_PORTS] * LENGTH
    ports[5] = clipped_ports(3)
    ports[6] = PortState(0, (0, 0x7FFF), (0, 0x8000))
    resets = [0] * LENGTH
    resets[6] = 1
    assert set(clip_trace(ports, resets=resets).sticky) == {0}


# FLAGS OF DATAPATH OUTPUTS

def zero_sample_flags(r0, gain1=(IDENTITY, 0), gain2=(IDENTITY, 0)):
    library1 = [0] * 256
    library2 = [0] * 256
    library1[0] = pack_complex(gain1)
    library2[0] = pack_complex(gain2)
    stim = [Sample(1, 1, 0, 0)]
    outputs, flags, _ = run_with_flags(stim, make_table(R0), library1, library2, r0, [(0, 0, 0)], 2)
    return outputs[0], flags[0]


@pytest.mark.parametrize("r0, flags", [(0x7FFF, 1), (0x8001, 2), (0x8000, 3), (0x7FFE, 0), (0x8002, 0), (R0, 0)])
def test_register_amplitude_clips_one_branch_or_both(r0, flags):
    output, seen = zero_sample_flags(r0)
    assert output.y1 == (0, signed(r0, 16))
    assert seen == flags


def test_rotated_set_moves_the_clip_to_the_real_part():
    output, flags = zero_sample_flags(0x8000, gain1=(0, -0x8000), gain2=(0, -0x8000))
    assert output.y1 == (-32768, 0) and output.y2 == (32767, 0)
    assert flags == 3


def test_flags_match_the_outputs():
    outputs = [Output(0, 0, (0x7FFF, 3), (3, 3)), Output(1, 0, (3, 3), (3, -32768)), Output(2, 0, (1, 1), (2, 2))]
    assert [clip_flags(output.y1, output.y2) for output in outputs] == [1, 2, 0]


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.mark.parametrize("name", ["workload", "short"])
def test_release_cases_keep_their_outputs(name):
    folder = ROOT / "tests" / "cases" / name
    params = read_words(folder / "params.hex")
    stim_words = read_words(folder / "stim.hex")
    stim = [Sample(word >> 32 & 1, word >> 33 & 1, signed(word, 16), signed(word >> 16, 16)) for word in stim_words]
    table = read_words(folder / "table.hex")
    library1 = read_words(folder / "lib1.hex")
    library2 = read_words(folder / "lib2.hex")
    commits = [(0, params[1] & 15, params[1] >> 4), (params[3], params[2] & 15, params[2] >> 4)]
    outputs, flags, _ = run_with_flags(stim, table, library1, library2, params[0], commits, 2)
    released, _ = run_datapath(stim, table, library1, library2, params[0], commits, 2)
    assert outputs == released
    assert len(flags) == len(read_words(folder / "expect.hex"))
