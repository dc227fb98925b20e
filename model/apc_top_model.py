"""Top-level model"""

from apc_lane_model import MAX_BEATS, RESET_CONFIG, lane_pulse

BEAMS = 8
CFG_BASE = 0x010
ACTIVE_BASE = 0x020
CONFIG_WORDS = 10

REG_ID = 0x000
REG_STATUS = 0x004
REG_ERROR = 0x005
REG_COMMIT = 0x008
ID_VALUE = 0x41504331


class Top:
    """Transactions at the pins of entiat_apc, taken in the order they are accepted.

    Result beats are kept per beam, since the merge order between beams is free.
    Each entry of ``results[beam]`` is ``(result_exp, result_data, result_last)``.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = list(RESET_CONFIG)
        self.committed = list(RESET_CONFIG)
        self.beam_set = [list(RESET_CONFIG) for beam in range(BEAMS)]
        self.pending = [False] * BEAMS
        self.error = 0
        self.open_pulse = [None] * BEAMS
        self.results = [[] for beam in range(BEAMS)]
        self.pulses = [[] for beam in range(BEAMS)]

    # register port

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if CFG_BASE <= address < CFG_BASE + CONFIG_WORDS:
            self.shadow[address - CFG_BASE] = data
        elif address == REG_COMMIT:
            self.committed = list(self.shadow)
            self.pending = [True] * BEAMS
        elif address == REG_ERROR:
            self.error &= ~data & 0xFF

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            # a lane here is busy only while its pulse is still arriving, since results leave at once
            busy = sum(1 << beam for beam in range(BEAMS) if self.open_pulse[beam] is not None)
            return busy | sum(1 << (8 + beam) for beam in range(BEAMS) if self.pending[beam])
        if address == REG_ERROR:
            return self.error
        if CFG_BASE <= address < CFG_BASE + CONFIG_WORDS:
            return self.shadow[address - CFG_BASE]
        if ACTIVE_BASE <= address < ACTIVE_BASE + CONFIG_WORDS:
            return self.committed[address - ACTIVE_BASE]
        return 0

    # beam link

    def beam_beat(self, beam, data, last):
        """One beat accepted at the beam pins."""
        if self.open_pulse[beam] is None:
            # the first beat of a pulse takes the committed set if its beam is pending;
            # the model hands a beat to its lane at once, so the pending mark clears here,
            # where the design clears it a few cycles later, when the lane takes the beat
            if self.pending[beam]:
                self.beam_set[beam] = list(self.committed)
                self.pending[beam] = False
            self.open_pulse[beam] = {"config": list(self.beam_set[beam]), "beats": []}
        pulse = self.open_pulse[beam]
        pulse["beats"].append(data)
        if last or len(pulse["beats"]) == MAX_BEATS:
            self.open_pulse[beam] = None
            self.finish(beam, pulse)

    def finish(self, beam, pulse):
        beats, zero_pivot = lane_pulse(pulse["config"], pulse["beats"])
        for index, (result_exp, data) in enumerate(beats):
            self.results[beam].append((result_exp, data, index == len(beats) - 1))
        if zero_pivot:
            self.error |= 1 << beam
        self.pulses[beam].append(pulse)


def steer(beats):
    """Split (beam_id, data, last) beats of the link into the pulses of each beam, in order."""
    pulses = [[] for beam in range(BEAMS)]
    current = [[] for beam in range(BEAMS)]
    for beam, data, last in beats:
        current[beam].append(data)
        if last or len(current[beam]) == MAX_BEATS:
            pulses[beam].append(current[beam])
            current[beam] = []
    return pulses, current
