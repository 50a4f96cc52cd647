#!/usr/bin/env python3
"""Hand-worked cases for the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fornax_model as model


def dictionary(entries):
    """Entries of (sram, address, half, mask); every other mask is zero."""
    words = {}
    for sram, address, half, mask in entries:
        words[(sram, address)] = words.get((sram, address), 0) | (mask << (32 * half))
    return model.Dictionary(model.dictionary_masks(words))


def event(pixels):
    value = 0
    for cell, bit in pixels:
        value |= 1 << (64 * cell + bit)
    return value


def full_event(phi_cells):
    return (1 << (model.CELL_BITS * (phi_cells + 2))) - 1


CASES = []


def case(name, entries, pixels, resolved, halo_w_out, halo_e_out, west_halo=None, east_halo=None,
         phi_cells=model.PHI_CELLS):
    CASES.append((name, entries, pixels, resolved, halo_w_out, halo_e_out, west_halo, east_halo, phi_cells))


# Tie across the bank halves
# Mask 84 (SRAM 6, address 3) and mask 240 (SRAM 0, address 10), both bin 20
# and both hitting in cell 3. They differ in charge and SL2 offset.
case(
    "tie across bank halves, mask 84 over mask 240",
    [(6, 3, 0, 0xB44A98BA), (0, 10, 0, 0x944A9A3A)],
    [(3, 1), (3, 10), (3, 29), (3, 31), (3, 60)],
    [0, 0, 0xE9BA63, 0, 0, 0],
    0, 0,
)

# Single bin-0 mask
# Mask 4819 (SRAM 9, address 200, upper half) with SL0 in the west halo cell.
case(
    "single bin-0 mask found in cell 1",
    [(9, 200, 1, 0x8014504D)],
    [(0, 2), (2, 9), (1, 16), (2, 50)],
    [0x81CD41, 0, 0, 0, 0, 0],
    0x81CD41, 0,
)

# Tolerate flag
# SL1 pixel missing. The strict mask of bin 9 has the same offsets and must
# not match, so the tolerant mask of bin 7 is the best.
case(
    "tolerant three-of-four match over a strict mask",
    [(2, 40, 0, 0xE759691C), (3, 41, 1, 0xA959691C)],
    [(5, 3), (6, 30), (4, 61)],
    [0, 0, 0, 0, 0xCF9CA4, 0],
    0, 0,
)

# SL3 offsets 3 and 20
# Both SL3 pixels are set. The strict masks of bins 30 and 29 never match,
# and the tolerant one reports offset 20 without the SL3 hit.
case(
    "SL3 offsets 3 and 20 never hit",
    [(0, 0, 0, 0x9E602E0C), (11, 0, 1, 0x9D602E51), (5, 1, 1, 0xE5602E51)],
    [(4, 4), (3, 8), (5, 37), (3, 49), (5, 53)],
    [0, 0, 0, 0xCAD1B8, 0, 0],
    0, 0,
)

# Slope 3 and offset 24
# Every pixel is set. Bin 31 masks with an SL2 slope of 3, an SL3 slope of 3
# or an SL0 offset of 24 never match, so the bin 2 mask wins in every cell.
case(
    "slope 3 and offset 24 never hit",
    [(1, 0, 1, 0x9F294BA8), (6, 50, 0, 0x9F294A2B), (8, 255, 1, 0x9FC14A28), (4, 100, 0, 0x8205CD10)],
    None,
    [0x859035] * 6,
    0x859035, 0x859035,
)

# Clone pairs inside the slice
# Cells 2 and 3 share SL3 pixel 56 of cell 2 with equal bins, so cell 2 is
# kept. Cells 5 and 6 share pixel 49 of cell 6 and cell 6 has the higher bin.
# Cell 6 is also the east edge cell, and its track goes to halo_e_out.
INSIDE_CLONES = [(0, 5, 0, 0x8C421035), (7, 5, 1, 0xAC7BDF15), (11, 255, 0, 0x835294CC), (3, 128, 1, 0xA4A5282C)]
INSIDE_PIXELS = [
    (2, 0), (2, 8), (2, 16), (2, 56),
    (3, 7), (3, 15), (3, 39),
    (5, 2), (5, 10), (5, 23), (6, 49),
    (7, 4), (7, 12), (7, 28),
]
case(
    "clone pairs inside the slice",
    INSIDE_CLONES, INSIDE_PIXELS,
    [0, 0x99B541, 0, 0, 0, 0xC9ACA1],
    0, 0xC9ACA1,
)

# Clone pairs across the edges
# Cell 1 pairs with the west halo track through pixel 60 of cell 0, and
# cell 6 with the east halo track through pixel 43 of cell 7.
EDGE_CLONES = [(10, 77, 0, 0xA94A521A), (5, 77, 1, 0x89B5ACC4)]
EDGE_PIXELS = [(1, 1), (1, 9), (1, 19), (0, 60), (7, 6), (7, 14), (7, 35), (7, 43)]
case(
    "edge pairs with equal bins, the west track kept",
    EDGE_CLONES, EDGE_PIXELS,
    [0, 0, 0, 0, 0, 0x93C4B3],
    0xD39A49, 0x93C4B3,
    west_halo=0x93BA1B, east_halo=0xD32400,
)
case(
    "edge pairs, own cell 1 wins and own cell 6 loses",
    EDGE_CLONES, EDGE_PIXELS,
    [0xD39A49, 0, 0, 0, 0, 0],
    0xD39A49, 0x93C4B3,
    west_halo=0x91BA1B, east_halo=0xD52400,
)
case(
    "edge pairs with both halo tracks absent",
    EDGE_CLONES, EDGE_PIXELS,
    [0xD39A49, 0, 0, 0, 0, 0x93C4B3],
    0xD39A49, 0x93C4B3,
)

# Edge pairs at eight cells
# The east pixels move from cell 7 to cell 9, the east halo cell of an
# eight-cell slice, so own cell 8 sees the track that cell 6 saw above.
case(
    "eight cells: edge pairs, own cell 1 wins and own cell 8 loses",
    EDGE_CLONES, [(1, 1), (1, 9), (1, 19), (0, 60), (9, 6), (9, 14), (9, 35), (9, 43)],
    [0xD39A49, 0, 0, 0, 0, 0, 0, 0],
    0xD39A49, 0x93C4B3,
    west_halo=0x91BA1B, east_halo=0xD52400, phi_cells=8,
)

# Tracks without an SL3 hit
# Cells 4 and 5 match three of four with the shared SL3 pixel missing. The
# copied SL3 fields would make a pair, and cell 5 has the higher bin.
case(
    "tolerant neighbours without SL3 hit both kept",
    [(2, 9, 0, 0xD463193D), (8, 9, 1, 0xF96B5B1D)],
    [(4, 4), (4, 12), (4, 30), (5, 5), (5, 13), (5, 33)],
    [0, 0, 0, 0xA8BD64, 0xF29D6C, 0],
    0, 0,
)


def main():
    passed = 0
    failed = 0
    for name, entries, pixels, resolved, halo_w_out, halo_e_out, west_halo, east_halo, phi_cells in CASES:
        pixel_event = full_event(phi_cells) if pixels is None else event(pixels)
        result = model.process_event(pixel_event, dictionary(entries), west_halo, east_halo, phi_cells)
        seen = (result.resolved, result.halo_w_out, result.halo_e_out)
        if seen == (resolved, halo_w_out, halo_e_out):
            passed += 1
            print("PASS  %s" % name)
            continue
        failed += 1
        print("FAIL  %s" % name)
        print("      expected %s  halo %06x %06x" % (" ".join("%06x" % t for t in resolved), halo_w_out, halo_e_out))
        print("      model    %s  halo %06x %06x" % (" ".join("%06x" % t for t in result.resolved),
                                                     result.halo_w_out, result.halo_e_out))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
