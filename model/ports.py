"""Packets at the detector's ports and the slot-level behaviour behind them."""

from detector import (ANTENNAS, CHANNELS, FIELDS, FIELD_CHIPS, LLRS_PER_SYMBOL, SYMBOLS,
                      TAPS, active_channels, detect)

SAMPLE_BEATS = 1 + FIELDS * FIELD_CHIPS
DESCRIPTOR_BEATS = 34
MASK64 = (1 << 64) - 1


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(value):
    return to_unsigned(value[0], 16) | to_unsigned(value[1], 16) << 16


def unpack_complex(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


# Sample packets

def sample_packet(slot, chips):
    beats = [slot & 0xFF]
    for f in range(FIELDS):
        for n in range(FIELD_CHIPS):
            beats.append(pack_complex(chips[f][0][n]) | pack_complex(chips[f][1][n]) << 32)
    return beats


def parse_sample_packet(beats):
    if len(beats) != SAMPLE_BEATS:
        raise ValueError(f"sample packet of {len(beats)} beats")
    chips = [[[None] * FIELD_CHIPS for _ in range(ANTENNAS)] for _ in range(FIELDS)]
    for f in range(FIELDS):
        for n in range(FIELD_CHIPS):
            word = beats[1 + f * FIELD_CHIPS + n]
            chips[f][0][n] = unpack_complex(word)
            chips[f][1][n] = unpack_complex(word >> 32)
    return beats[0] & 0xFF, chips


# Descriptors

def descriptor_packet(descriptor):
    modulation = descriptor["modulation"]
    beats = [descriptor["code_mask"] | descriptor["scrambling"] << 16
             | (descriptor["slot"] & 0xFF) << 32 | modulation[0] << 40 | modulation[1] << 42,
             descriptor["noise"] & 0xFFFFFFFF]
    for e in range(4):
        for t in range(0, TAPS, 2):
            taps = descriptor["taps"][e]
            beats.append(pack_complex(taps[t]) | pack_complex(taps[t + 1]) << 32)
    return beats


def parse_descriptor(beats):
    if len(beats) != DESCRIPTOR_BEATS:
        raise ValueError(f"descriptor of {len(beats)} beats")
    header = beats[0]
    taps = []
    for e in range(4):
        row = []
        for t in range(0, TAPS, 2):
            word = beats[2 + 8 * e + t // 2]
            row.append(unpack_complex(word))
            row.append(unpack_complex(word >> 32))
        taps.append(row)
    return {
        "code_mask": header & 0xFFFF,
        "scrambling": header >> 16 & 0xFFFF,
        "slot": header >> 32 & 0xFF,
        "modulation": (header >> 40 & 3, header >> 42 & 3),
        "noise": beats[1] & 0xFFFFFFFF,
        "taps": taps,
    }


def descriptor_accepted(descriptor):
    return all(mode in LLRS_PER_SYMBOL for mode in descriptor["modulation"])


# LLR packets

def llr_count(descriptor):
    modulation = descriptor["modulation"]
    per_symbol = sum(LLRS_PER_SYMBOL[modulation[k % 2]]
                     for k in active_channels(descriptor["code_mask"]))
    return FIELDS * SYMBOLS * per_symbol


def llr_packet(descriptor, llrs, pivot_floor):
    beats = []
    for start in range(0, len(llrs), 8):
        word = 0
        for index, value in enumerate(llrs[start:start + 8]):
            word |= to_unsigned(value, 8) << (8 * index)
        beats.append(word)
    modulation = descriptor["modulation"]
    header = (descriptor["slot"] & 0xFF | descriptor["code_mask"] << 8
              | modulation[0] << 24 | modulation[1] << 26 | pivot_floor << 28
              | len(beats) << 32)
    return [header] + beats


def parse_llr_packet(beats):
    header = beats[0]
    count = header >> 32 & 0xFFFF
    if count != len(beats) - 1:
        raise ValueError(f"LLR header gives {count} beats, packet has {len(beats) - 1}")
    llrs = []
    for word in beats[1:]:
        llrs.extend(to_signed(word >> (8 * index), 8) for index in range(8))
    return header, llrs


def detect_slot(descriptor, chips):
    """LLR packet of one paired slot, with the detector's intermediates."""
    result = detect(descriptor, chips)
    return llr_packet(descriptor, result["llrs"], result["pivot_floor"]), result


# Slot-level behaviour

def older(a, b):
    """Slot number a is older than b (modulo 256)."""
    return 1 <= (b - a) % 256 <= 127


class Detector:
    """Packet-level behaviour of the block with ENABLE high and streams in frame.

    Feed beats as (data, last) pairs in arrival order; completed LLR packets
    collect in `packets`. Timing, back-pressure and resets are not modelled.
    """

    def __init__(self, run=detect_slot):
        self.run = run
        self.sample_beats = []
        self.sample_discard = False
        self.descriptor_beats = []
        self.descriptor_discard = False
        self.sample_slots = []
        self.descriptors = []
        self.packets = []
        self.results = []
        self.status = {"frame_err": 0, "dsc_err": 0, "pair_drop": 0, "pivot_floor": 0}
        self.slot_count = 0
        self.last_slot = 0
        self.error_count = 0

    def count_error(self, bit):
        self.status[bit] = 1
        self.error_count = min(255, self.error_count + 1)

    def sample_beat(self, data, last):
        if self.sample_discard:
            self.sample_discard = not last
            return
        self.sample_beats.append(data & MASK64)
        if last or len(self.sample_beats) == SAMPLE_BEATS:
            complete = last and len(self.sample_beats) == SAMPLE_BEATS
            if complete:
                self.sample_slots.append(parse_sample_packet(self.sample_beats))
            else:
                self.count_error("frame_err")
                self.sample_discard = not last
            self.sample_beats = []
            self.pair()

    def descriptor_beat(self, data, last):
        if self.descriptor_discard:
            self.descriptor_discard = not last
            return
        self.descriptor_beats.append(data & MASK64)
        if last or len(self.descriptor_beats) == DESCRIPTOR_BEATS:
            complete = last and len(self.descriptor_beats) == DESCRIPTOR_BEATS
            if complete:
                descriptor = parse_descriptor(self.descriptor_beats)
                if descriptor_accepted(descriptor):
                    self.descriptors.append(descriptor)
                else:
                    self.count_error("dsc_err")
            else:
                self.count_error("dsc_err")
                self.descriptor_discard = not last
            self.descriptor_beats = []
            self.pair()

    def pair(self):
        while self.sample_slots and self.descriptors:
            slot, chips = self.sample_slots[0]
            descriptor = self.descriptors[0]
            if slot == descriptor["slot"]:
                self.sample_slots.pop(0)
                self.descriptors.pop(0)
                packet, result = self.run(descriptor, chips)
                self.packets.append(packet)
                self.results.append(result)
                self.slot_count = (self.slot_count + 1) % 256
                self.last_slot = slot
                if result["pivot_floor"]:
                    self.status["pivot_floor"] = 1
                continue
            self.count_error("pair_drop")
            # At a distance of exactly 128 neither number is older, and the sample slot goes.
            if older(descriptor["slot"], slot):
                self.descriptors.pop(0)
            else:
                self.sample_slots.pop(0)

    def send_samples(self, beats):
        for index, data in enumerate(beats):
            self.sample_beat(data, index == len(beats) - 1)

    def send_descriptor(self, beats):
        for index, data in enumerate(beats):
            self.descriptor_beat(data, index == len(beats) - 1)
