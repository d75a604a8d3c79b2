from typing import NamedTuple, Sequence

from model.dessiatine_model import RELEASE, Output, run_datapath, signed

# The ECO level keeps the datapath of release 1.0 and adds the branch clip
# monitor on the output port registers.
ECO1 = "dessiatine_eco1"
DATAPATH_LEVEL = RELEASE

CLIP1 = 9                   # STATUS and IRQ_EN bit of branch 1
CLIP2 = 10
CLIP_BITS = 1 << CLIP1 | 1 << CLIP2
FULL_SCALE = (-32768, 32767)

# Core edges from the port register edge that takes a clipped sample.
EVENT_DELAY = 1
STICKY_DELAY = 2
IRQ_LEVEL_DELAY = 3


class PortState(NamedTuple):
    """Contents of the output port registers after one core edge."""
    valid: int
    y1: tuple
    y2: tuple


IDLE_PORTS = PortState(0, (0, 0), (0, 0))


# CLIP FLAGS

def full_scale(component):
    return signed(component, 16) in FULL_SCALE


def clipped(y):
    return full_scale(y[0]) or full_scale(y[1])


def clip_flags(y1, y2):
    """Branch 1 in bit 0 and branch 2 in bit 1, as STATUS[10:9] holds them."""
    return int(clipped(y1)) | int(clipped(y2)) << 1


def output_flags(output: Output):
    return clip_flags(output.y1, output.y2)


def port_flags(ports: PortState):
    """Flags that the event registers take from the port registers; none without out_valid."""
    return clip_flags(ports.y1, ports.y2) if ports.valid else 0


def run_with_flags(stim, table, library1, library2, r0, commits, taps):
    """Outputs of release 1.0's datapath with the clip flags of each output."""
    outputs, capture = run_datapath(stim, table, library1, library2, r0, commits, taps, DATAPATH_LEVEL)
    return outputs, [output_flags(output) for output in outputs], capture


# STICKY BITS

class ClipTrace(NamedTuple):
    events: list            # event registers after each edge, flags as in clip_flags
    sticky: list            # STATUS[10:9] after each edge
    irq_level: list         # register bank irq_level after each edge


def clip_trace(ports: Sequence[PortState], clears=None, resets=None, enables=None):
    """Cycle model of the clip event registers, STATUS[10:9] and irq_level.

    ports[e] is what the output port registers took at core edge e.  clears[e]
    holds the STATUS[10:9] bits that a W1C write clears at edge e, resets[e] is
    1 where the core reset acts at edge e, and enables[e] is IRQ_EN[10:9] before
    edge e.  Every list is indexed by edge, and a missing list is all zero.
    """
    count = len(ports)
    clears = clears or [0] * count
    resets = resets or [0] * count
    enables = enables or [0] * count
    event = 0
    sticky = 0
    irq_level = 0
    trace = ClipTrace([], [], [])
    for edge in range(count):
        if resets[edge]:
            event, sticky, irq_level = 0, 0, 0
        else:
            # Every register takes its value from before the edge.
            before = ports[edge - 1] if edge > 0 else IDLE_PORTS
            irq_level = int(sticky & enables[edge] != 0)
            sticky = (sticky & ~clears[edge] & 3) | event
            event = port_flags(before)
        trace.events.append(event)
        trace.sticky.append(sticky)
        trace.irq_level.append(irq_level)
    return trace


def status_bits(flags):
    """STATUS or IRQ_EN word bits of a two-bit clip value."""
    return (flags & 3) << CLIP1


def clip_field(word):
    """Two-bit clip value of a STATUS or IRQ_EN word."""
    return (word >> CLIP1) & 3
