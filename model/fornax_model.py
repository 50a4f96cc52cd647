#!/usr/bin/env python3
"""Bit-exact reference model of the Fornax-LNK track linker slice."""

import argparse
import os
import sys
from collections import namedtuple

PHI_CELLS = 6
CELL_BITS = 64
SRAM_COUNT = 12
SRAM_WORDS = 256
MASKS_PER_ADDRESS = 2 * SRAM_COUNT
MASK_COUNT = MASKS_PER_ADDRESS * SRAM_WORDS
TRACK_BITS = 24
TRACK_LIMIT = (1 << TRACK_BITS) - 1
WINDOW_BITS = 3 * CELL_BITS

Mask = namedtuple("Mask", [
    "valid", "tolerate", "charge", "bin",
    "sl0_offset", "sl1_offset", "sl2_offset", "sl2_slope",
    "sl3_offset", "sl3_slope",
])

Track = namedtuple("Track", [
    "found", "charge", "bin", "sl3_hit", "sl2_hit",
    "sl3_offset", "sl3_slope", "sl2_offset", "sl2_slope", "all_hit",
])

Result = namedtuple("Result", [
    "unresolved", "best_index", "halo_w_out", "halo_e_out", "resolved",
])


# Dictionary

def mask_index(address, sram, half):
    return MASKS_PER_ADDRESS * address + 2 * sram + half


def dictionary_words(writes):
    """Final word contents after the writes, in order, over a cleared dictionary."""
    words = {}
    for sram, address, word in writes:
        if not 0 <= sram < SRAM_COUNT or not 0 <= address < SRAM_WORDS:
            raise ValueError("dictionary write outside the SRAMs: sram %d address %d" % (sram, address))
        words[(sram, address)] = word & ((1 << 64) - 1)
    return words


def dictionary_masks(words):
    masks = [0] * MASK_COUNT
    for (sram, address), word in words.items():
        masks[mask_index(address, sram, 0)] = word & 0xFFFFFFFF
        masks[mask_index(address, sram, 1)] = (word >> 32) & 0xFFFFFFFF
    return masks


def decode_mask(word):
    return Mask(
        valid=(word >> 31) & 1,
        tolerate=(word >> 30) & 1,
        charge=(word >> 29) & 1,
        bin=(word >> 24) & 0x1F,
        sl0_offset=(word >> 19) & 0x1F,
        sl1_offset=(word >> 14) & 0x1F,
        sl2_offset=(word >> 9) & 0x1F,
        sl2_slope=(word >> 7) & 0x3,
        sl3_offset=(word >> 2) & 0x1F,
        sl3_slope=word & 0x3,
    )


# Pixels and windows

def cell_bit(superlayer, position, slope=0):
    if superlayer == 0:
        return position
    if superlayer == 1:
        return 8 + position
    if superlayer == 2:
        return 16 + 3 * position + slope
    return 40 + 3 * position + slope


def window_bit(superlayer, offset, slope=0):
    """Bit of a cell window selected by an offset, or None where it never hits."""
    if superlayer < 3 and offset >= 24:
        return None
    if superlayer >= 2 and slope == 3:
        return None
    if superlayer == 3 and not 4 <= offset <= 19:
        return None
    return CELL_BITS * (offset // 8) + cell_bit(superlayer, offset % 8, slope)


def mask_window_bits(mask):
    return (
        window_bit(0, mask.sl0_offset),
        window_bit(1, mask.sl1_offset),
        window_bit(2, mask.sl2_offset, mask.sl2_slope),
        window_bit(3, mask.sl3_offset, mask.sl3_slope),
    )


def cell_window(event, cell):
    """Pixels of cells cell - 1 to cell + 1, cell - 1 in the low 64 bits."""
    return (event >> (CELL_BITS * (cell - 1))) & ((1 << WINDOW_BITS) - 1)


def superlayer_hits(window, bits):
    return tuple(bit is not None and (window >> bit) & 1 == 1 for bit in bits)


def is_match(mask, hits):
    if not mask.valid:
        return False
    count = sum(hits)
    return count == 4 or (mask.tolerate == 1 and count == 3)


# Matching

class Dictionary:
    """Decoded masks with their window bits, built once per dictionary."""

    def __init__(self, masks):
        self.masks = [decode_mask(word) for word in masks]
        self.bits = [mask_window_bits(mask) for mask in self.masks]

        # valid masks in the order of preference: highest bin, then lowest index
        valid = [index for index, mask in enumerate(self.masks) if mask.valid]
        self.by_index = valid
        self.by_preference = sorted(valid, key=lambda index: (-self.masks[index].bin, index))

    @classmethod
    def from_writes(cls, writes):
        return cls(dictionary_masks(dictionary_words(writes)))

    def hits(self, window, index):
        return superlayer_hits(window, self.bits[index])

    def matches(self, window):
        """Every matching mask index, ascending."""
        return [index for index in self.by_index if is_match(self.masks[index], self.hits(window, index))]

    def best_match(self, window):
        """The first match in order of preference, with its hits, or None."""
        for index in self.by_preference:
            hits = self.hits(window, index)
            if is_match(self.masks[index], hits):
                return index, hits
        return None


def encode_track(track):
    return (
        (track.found << 23)
        | (track.charge << 22)
        | (track.bin << 17)
        | (track.sl3_hit << 16)
        | (track.sl2_hit << 15)
        | (track.sl3_offset << 10)
        | (track.sl3_slope << 8)
        | (track.sl2_offset << 3)
        | (track.sl2_slope << 1)
        | track.all_hit
    )


def decode_track(value):
    return Track(
        found=(value >> 23) & 1,
        charge=(value >> 22) & 1,
        bin=(value >> 17) & 0x1F,
        sl3_hit=(value >> 16) & 1,
        sl2_hit=(value >> 15) & 1,
        sl3_offset=(value >> 10) & 0x1F,
        sl3_slope=(value >> 8) & 0x3,
        sl2_offset=(value >> 3) & 0x1F,
        sl2_slope=(value >> 1) & 0x3,
        all_hit=value & 1,
    )


def match_track(mask, hits):
    return encode_track(Track(
        found=1,
        charge=mask.charge,
        bin=mask.bin,
        sl3_hit=int(hits[3]),
        sl2_hit=int(hits[2]),
        sl3_offset=mask.sl3_offset,
        sl3_slope=mask.sl3_slope,
        sl2_offset=mask.sl2_offset,
        sl2_slope=mask.sl2_slope,
        all_hit=int(all(hits)),
    ))


def cell_track(event, cell, dictionary):
    """Unresolved track of one cell and the index of its best mask (None without a match)."""
    best = dictionary.best_match(cell_window(event, cell))
    if best is None:
        return 0, None
    index, hits = best
    return match_track(dictionary.masks[index], hits), index


# Clone rule

def is_duplicate(west, east):
    west_track = decode_track(west)
    east_track = decode_track(east)
    return (
        west_track.found == 1
        and east_track.found == 1
        and west_track.sl3_hit == 1
        and east_track.sl3_hit == 1
        and west_track.sl3_slope == east_track.sl3_slope
        and west_track.sl3_offset == east_track.sl3_offset + 8
    )


def resolve_tracks(unresolved, west_halo, east_halo):
    """Resolved own tracks. A halo of None did not arrive and counts as not found."""
    row = [west_halo or 0] + list(unresolved) + [east_halo or 0]
    dropped = [False] * len(row)

    # every pair is decided from the unresolved tracks alone
    for west in range(len(row) - 1):
        east = west + 1
        if not is_duplicate(row[west], row[east]):
            continue
        if decode_track(row[east]).bin > decode_track(row[west]).bin:
            dropped[west] = True
        else:
            dropped[east] = True

    return [0 if dropped[cell] else row[cell] for cell in range(1, len(row) - 1)]


def process_event(event, dictionary, west_halo=None, east_halo=None, phi_cells=PHI_CELLS):
    unresolved = []
    best_index = []
    for cell in range(1, phi_cells + 1):
        track, index = cell_track(event, cell, dictionary)
        unresolved.append(track)
        best_index.append(index)
    return Result(
        unresolved=unresolved,
        best_index=best_index,
        halo_w_out=unresolved[0],
        halo_e_out=unresolved[-1],
        resolved=resolve_tracks(unresolved, west_halo, east_halo),
    )


def pack_tracks(tracks):
    value = 0
    for cell, track in enumerate(tracks):
        value |= (track & TRACK_LIMIT) << (TRACK_BITS * cell)
    return value


def expected_value(result, phi_cells=PHI_CELLS):
    data_bits = TRACK_BITS * phi_cells
    return (
        (result.halo_e_out << (data_bits + TRACK_BITS))
        | (result.halo_w_out << data_bits)
        | pack_tracks(result.resolved)
    )


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def case_phi_cells(folder):
    """Slice size of a case, from the width of its events."""
    with open(os.path.join(folder, "events.hex")) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                return 4 * len(text) // CELL_BITS - 2
    raise ValueError("%s has no events" % folder)


def split_halo(value):
    west_present = (value >> 49) & 1
    west_track = (value >> 25) & TRACK_LIMIT
    east_present = (value >> 24) & 1
    east_track = value & TRACK_LIMIT
    return (west_track if west_present else None), (east_track if east_present else None)


def read_case(folder):
    lines = read_hex(os.path.join(folder, "dictionary.hex"))
    writes = [((line >> 72) & 0xF, (line >> 64) & 0xFF, line & ((1 << 64) - 1)) for line in lines]
    events = read_hex(os.path.join(folder, "events.hex"))
    halos = [split_halo(value) for value in read_hex(os.path.join(folder, "halo.hex"))]
    expected_path = os.path.join(folder, "expected.hex")
    expected = read_hex(expected_path) if os.path.exists(expected_path) else None
    return writes, events, halos, expected


def describe_track(value):
    if value == 0:
        return "000000  none"
    track = decode_track(value)
    return "%06x  found %d charge %d bin %2d sl3 %d/%2d/%d sl2 %d/%2d/%d all %d" % (
        value, track.found, track.charge, track.bin,
        track.sl3_hit, track.sl3_offset, track.sl3_slope,
        track.sl2_hit, track.sl2_offset, track.sl2_slope, track.all_hit)


def main():
    parser = argparse.ArgumentParser(description="Print the tracks of one event of a test case.")
    parser.add_argument("case", help="case folder, such as tests/cases/basic or tests/cases/eight_cells/basic")
    parser.add_argument("event", type=int, help="event number, from 0")
    parser.add_argument("--phi-cells", type=int, help="phi cells per slice (default: from the width of the events)")
    arguments = parser.parse_args()
    if arguments.phi_cells is None:
        arguments.phi_cells = case_phi_cells(arguments.case)

    writes, events, halos, expected = read_case(arguments.case)
    if not 0 <= arguments.event < len(events):
        parser.error("the case has %d events" % len(events))
    dictionary = Dictionary.from_writes(writes)
    west_halo, east_halo = halos[arguments.event]
    result = process_event(events[arguments.event], dictionary, west_halo, east_halo, arguments.phi_cells)

    print("halo in   west %s" % ("absent" if west_halo is None else describe_track(west_halo)))
    print("halo in   east %s" % ("absent" if east_halo is None else describe_track(east_halo)))
    for cell in range(arguments.phi_cells):
        index = result.best_index[cell]
        print("cell %2d   mask %-5s unresolved %s" % (cell + 1, "-" if index is None else index,
                                                      describe_track(result.unresolved[cell])))
        print("          resolved         %s" % describe_track(result.resolved[cell]))
    print("halo out  west %06x  east %06x" % (result.halo_w_out, result.halo_e_out))

    if expected is not None:
        value = expected_value(result, arguments.phi_cells)
        if value == expected[arguments.event]:
            print("expected.hex agrees")
        else:
            print("expected.hex differs: %x" % expected[arguments.event])
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
