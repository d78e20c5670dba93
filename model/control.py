"""Register ring node, status word and result exponent."""

import random
import sys

from model.fixed import wrap

NODE = 0x2A
BLOCK_ID = 0xE7D0

OPERATION_NONE = 0
OPERATION_WRITE = 1
OPERATION_READ = 2
OPERATION_DONE = 3

CONTROL = 0x01
SNAPSHOTS = 0x02
EIG_FLOOR = 0x03
CONFIG_RESET = {CONTROL: 1, SNAPSHOTS: 256, EIG_FLOOR: 20}

# field offsets and widths of the status word carried to the ring
STATUS_FIELDS = {
    "results": (0, 16),
    "frame_errors": (16, 16),
    "cap_hits": (32, 16),
    "queued": (48, 3),
    "busy": (51, 1),
    "waiting": (52, 2),
    "configured": (54, 1),
    "rotation_interval": (55, 8),
    "sweep_gap": (63, 8),
    "rotations": (71, 11),
}
STATUS_BITS = 82


def result_exponent(exponent, shift):
    """Header exponent: the signed input exponent plus the receiver's shift, as 6-bit signed."""
    return wrap(exponent + shift, 6)


def pack_status(**fields):
    """Status word from its named fields."""
    word = 0
    for name, (offset, width) in STATUS_FIELDS.items():
        word |= (fields.get(name, 0) & ((1 << width) - 1)) << offset
    return word


def field(word, name):
    offset, width = STATUS_FIELDS[name]
    return (word >> offset) & ((1 << width) - 1)


def register_value(address, registers, status):
    """Value that a ring read of the address returns."""
    if address == 0x00:
        return BLOCK_ID
    if address in registers:
        return registers[address]
    state = field(status, "queued") | field(status, "busy") << 3 | field(status, "waiting") << 4
    state |= field(status, "configured") << 8
    values = {
        0x10: field(status, "results"),
        0x11: field(status, "frame_errors"),
        0x12: field(status, "cap_hits"),
        0x13: state,
        0x14: field(status, "rotation_interval"),
        0x15: field(status, "sweep_gap"),
        0x16: field(status, "rotations"),
    }
    return values.get(address, 0)


class RingNode:
    """Cycle model of the ring node, from its outputs after each ring_clk edge."""

    def __init__(self):
        self.previous_valid = 0
        self.reset()

    def reset(self):
        self.registers = dict(CONFIG_RESET)
        self.burst_open = 0
        self.header_seen = 0
        self.pending_write = 0
        self.pending_read = 0
        self.pending_address = 0
        self.out_valid = 0
        self.out_word = 0
        self.config_send = 0

    def configuration(self):
        return self.registers[CONTROL] | self.registers[SNAPSHOTS] << 1 | self.registers[EIG_FLOOR] << 17

    def step(self, reset_n, valid, word, status, status_updated):
        frame_start = valid and not self.previous_valid
        forward = valid and (frame_start or self.burst_open)
        second_word = valid and self.header_seen
        operation = word >> 14
        addressed = ((word >> 8) & 0x3F) == NODE and operation in (OPERATION_WRITE, OPERATION_READ)

        # the line and the header address are sampled in reset too
        self.previous_valid = int(valid)
        if frame_start:
            next_address = word & 0xFF
        else:
            next_address = self.pending_address
        if not reset_n:
            self.reset()
            self.pending_address = next_address
            return

        out_word = word
        if frame_start and addressed:
            out_word = (OPERATION_DONE << 14) | (word & 0x3FFF)
        if second_word and self.pending_read:
            out_word = register_value(self.pending_address, self.registers, status)
        write = second_word and self.pending_write
        send = write and CONTROL <= self.pending_address <= EIG_FLOOR
        if write and self.pending_address in self.registers:
            value = word & 1 if self.pending_address == CONTROL else word
            self.registers[self.pending_address] = value
        self.config_send = int(send or (status_updated and not field(status, "configured")))

        self.burst_open = int(forward)
        self.header_seen = int(frame_start)
        self.pending_write = int(frame_start and addressed and operation == OPERATION_WRITE)
        self.pending_read = int(frame_start and addressed and operation == OPERATION_READ)
        self.pending_address = next_address
        self.out_valid = int(forward)
        self.out_word = out_word


def ring_stimulus(generator, cycles):
    """Per-cycle ring inputs: frames of every kind, odd bursts and resets in mid-frame."""
    addresses = [0x00, 0x01, 0x02, 0x03, 0x04, 0x0F, 0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0xFF]
    rows = []
    status = pack_status(configured=1)
    reset_cycles = 4
    while len(rows) < cycles:
        if reset_cycles:
            rows.append((0, generator.random() < 0.5, generator.getrandbits(16), status, 0))
            reset_cycles -= 1
            continue

        # idle gap, sometimes with a status update
        for _ in range(generator.choice([0, 1, 1, 2, 5])):
            if generator.random() < 0.3:
                status = pack_status(**{name: generator.getrandbits(width)
                                        for name, (_, width) in STATUS_FIELDS.items()})
                rows.append((1, 0, generator.getrandbits(16), status, 1))
            else:
                rows.append((1, 0, generator.getrandbits(16), status, 0))

        # one burst
        kind = generator.random()
        operation = generator.choice([OPERATION_WRITE, OPERATION_READ, OPERATION_READ, OPERATION_DONE,
                                      OPERATION_NONE])
        node = NODE if generator.random() < 0.7 else generator.choice([0x00, 0x29, 0x2B, 0x3F, 0x0A])
        header = operation << 14 | node << 8 | generator.choice(addresses)
        words = [header, generator.getrandbits(16)]
        if kind < 0.05:
            words = [header]
        elif kind < 0.10:
            words += [generator.getrandbits(16) for _ in range(generator.randint(1, 3))]
        for index, value in enumerate(words):
            reset_n = 1
            if generator.random() < 0.02:
                reset_cycles = generator.randint(1, 4)
                reset_n = 0
            rows.append((reset_n, 1, value, status, 0))
            if not reset_n:
                reset_cycles -= 1
                break
    return rows[:cycles]


def write_ring_vectors(path, cycles, seed):
    """Inputs and expected outputs of the ring node, one cycle a line."""
    generator = random.Random(seed)
    node = RingNode()
    with open(path, "w") as stream:
        for reset_n, valid, word, status, updated in ring_stimulus(generator, cycles):
            node.step(reset_n, valid, word, status, updated)
            stream.write(f"{reset_n} {int(valid)} {word:04x} {updated} {status:021x} "
                         f"{node.out_valid} {node.out_word:04x} {node.config_send} {node.configuration():09x}\n")


def write_job_vectors(path, jobs, seed):
    """Jobs for the sequencer and the result fields and counters they must give."""
    generator = random.Random(seed)
    interval = 0
    gap = 0
    cap_hits = 0
    with open(path, "w") as stream:
        for _ in range(jobs):
            exponent = generator.randint(-16, 15)
            shift = generator.randint(0, 5)
            cap = int(generator.random() < 0.2)
            rotations = generator.getrandbits(11)
            worst_interval = generator.getrandbits(8)
            worst_gap = generator.getrandbits(8)
            snapshots = generator.getrandbits(16)
            floor = generator.getrandbits(16)
            interval = max(interval, worst_interval)
            gap = max(gap, worst_gap)
            cap_hits += cap
            stream.write(f"{exponent & 0x1F:02x} {shift:x} {cap} {rotations:03x} {worst_interval:02x} "
                         f"{worst_gap:02x} {snapshots:04x} {floor:04x} {result_exponent(exponent, shift) & 0x3F:02x} "
                         f"{cap_hits:04x} {interval:02x} {gap:02x}\n")


if __name__ == "__main__":
    if sys.argv[1] == "ring":
        write_ring_vectors(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
    elif sys.argv[1] == "jobs":
        write_job_vectors(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
    else:
        raise SystemExit(f"unknown vector set {sys.argv[1]}")
