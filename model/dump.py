#!/usr/bin/env python3
"""Write every intermediate of one case as matrices and memory images."""

import argparse
import os
import sys

from casefiles import read_beats
from detector import (ANTENNAS, CHANNELS, FIELD_CHIPS, FIELDS, SPAN, SYMBOL_CHIPS, SYMBOLS,
                      TAPS, detect)
from ports import pack_complex, parse_descriptor, parse_sample_packet, descriptor_accepted

LANE_SLOTS = 12
ROW_GROUPS = 3
CORRELATION_WORDS = 512
TAP_WORD = 496


def write_lines(path, lines):
    with open(path, "w") as stream:
        for line in lines:
            stream.write(line + "\n")


def write_matrix(path, matrix):
    write_lines(path, (f"{re} {im}" for row in matrix for re, im in row))


def write_words(path, words, digits=16):
    write_lines(path, (f"{word:0{digits}x}" for word in words))


def pair_words(entries, count):
    """Two 32-bit entries a word, the lower index in bits 31:0."""
    words = [0] * count
    for index, value in enumerate(entries):
        words[index // 2] |= pack_complex(value) << (32 * (index % 2))
    return words


# Correlation store

def correlation_images(result, descriptor):
    images = []
    for a in range(ANTENNAS):
        entries = [result["b"][k][a][n] for k in range(CHANNELS) for n in range(SPAN)]
        words = pair_words(entries, CORRELATION_WORDS)
        # C0 keeps estimates 0 and 1, C1 estimates 2 and 3
        taps = [descriptor["taps"][e][t] for e in (2 * a, 2 * a + 1) for t in range(TAPS)]
        words[TAP_WORD:] = pair_words(taps, CORRELATION_WORDS - TAP_WORD)
        images.append(words)
    for matrix in (result["r0"], result["r1"]):
        images.append(pair_words([value for row in matrix for value in row], CORRELATION_WORDS))
    return images


# Factor store

def factor_row(entries):
    word = 0
    for slot, value in enumerate(entries):
        word |= pack_complex(value) << (32 * slot)
    return word


def factor_block(matrix):
    rows = []
    for group in range(ROW_GROUPS):
        for c in range(CHANNELS):
            entries = []
            for slot in range(LANE_SLOTS):
                r = LANE_SLOTS * group + slot
                entries.append(matrix[r][c] if r < CHANNELS else (0, 0))
            rows.append(factor_row(entries))
    return rows


def factor_responses(b):
    rows = []
    for group in range(ROW_GROUPS):
        for a in range(ANTENNAS):
            for n in range(SPAN):
                entries = []
                for slot in range(LANE_SLOTS):
                    k = LANE_SLOTS * group + slot
                    entries.append(b[k][a][n] if k < CHANNELS else (0, 0))
                rows.append(factor_row(entries))
    return rows


# Chip buffer

def chip_region(chips, vectors=None):
    """One region's 734 words; symbol words hold the given vectors if any."""
    words = []
    for f in range(FIELDS):
        for n in range(FIELD_CHIPS):
            words.append(pack_complex(chips[f][0][n]) | pack_complex(chips[f][1][n]) << 32)
    if vectors is not None:
        for f in range(FIELDS):
            for m in range(SYMBOLS):
                for i in range(SYMBOL_CHIPS):
                    word = (pack_complex(vectors[f][m][2 * i])
                            | pack_complex(vectors[f][m][2 * i + 1]) << 32)
                    words[FIELD_CHIPS * f + SYMBOL_CHIPS * m + i] = word
    return words


def dump(result, descriptor, chips, folder):
    os.makedirs(folder, exist_ok=True)

    def path(name):
        return os.path.join(folder, name)

    # Plain matrices
    for a in range(ANTENNAS):
        write_matrix(path(f"b_a{a}.txt"), [result["b"][k][a] for k in range(CHANNELS)])
    for name in ("r0raw", "r1raw", "r0", "r1", "l00", "l11", "l22", "lambda0", "lambda1",
                 "lambda2", "l10", "l21", "n", "m1"):
        write_matrix(path(f"{name}.txt"), result[name])
    for name in ("y", "z", "d", "x"):
        for f in range(FIELDS):
            write_matrix(path(f"{name}_f{f}.txt"), result[name][f])
    write_lines(path("pivots.txt"), (f"{block} {j} {result['pivots'][block][j]} {result['g'][block][j]}"
                                     for block in range(3) for j in range(CHANNELS)))
    write_lines(path("gram.txt"), (str(value) for value in result["gram"]))
    write_lines(path("beta.txt"), (str(value) for value in result["beta"]))
    write_lines(path("llr.txt"), (str(value) for value in result["llrs"]))
    write_lines(path("scalars.txt"), [f"sh={result['sh']}", f"nl={result['nl']}",
                                      f"pivot_floor={result['pivot_floor']}",
                                      f"slot={descriptor['slot']}"])

    # Correlation store
    for index, words in enumerate(correlation_images(result, descriptor)):
        write_words(path(f"corr_c{index}.hex"), words)
    n_words = pair_words([value for row in result["n"] for value in row], CORRELATION_WORDS)
    write_words(path("corr_c0_bias.hex"), n_words)

    # Factor store
    write_words(path("factor_b.hex"), factor_responses(result["b"]), 96)
    for name in ("l00", "lambda0", "l10", "l11", "lambda1", "l21", "l22", "lambda2"):
        write_words(path(f"factor_{name}.hex"), factor_block(result[name]), 96)
    final = []
    for name in ("lambda0", "l10", "lambda1", "l21", "lambda2"):
        final.extend(factor_block(result[name]))
    write_words(path("factor_final.hex"), final, 96)

    # Chip buffer
    write_words(path("chip_samples.hex"), chip_region(chips))
    for name in ("y", "z", "d"):
        write_words(path(f"chip_{name}.hex"), chip_region(chips, result[name]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder with samples.hex and descriptor.hex")
    parser.add_argument("output", help="folder for the dump")
    arguments = parser.parse_args()

    slot, chips = parse_sample_packet(read_beats(os.path.join(arguments.case, "samples.hex")))
    descriptor = parse_descriptor(read_beats(os.path.join(arguments.case, "descriptor.hex")))
    if not descriptor_accepted(descriptor):
        print("descriptor carries a modulation code that is rejected; nothing to dump",
              file=sys.stderr)
        return 1
    result = detect(descriptor, chips)
    dump(result, descriptor, chips, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
