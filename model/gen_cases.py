"""Write the decoder test cases tests/cases/NAME.{llr,dec,status,cfg}.hex from the reference model.

Each case holds K codewords, one after the other, in four files of hexadecimal lines:

- NAME.llr.hex, 256 K lines of 79 digits. Line 256 n + b is LLR beat b of codeword n,
  llr_data[315:0], with channel symbol 4b + j in bits [79j+78:79j].
- NAME.dec.hex, 64 K lines of 16 digits. Line 64 n + b is the expected dec_data[63:0] of
  decision beat b, with the hard decision of symbol 16b + j in bits [4j+3:4j].
- NAME.status.hex, K lines of 4 digits. Bits [15:8] give the layers processed (k + 1) and
  bits [7:0] the expected dec_status (bit 5 converged, bits 4:0 iterations used).
- NAME.cfg.hex, K lines of 4 digits. Bits [15:8] give MAX_ITER and bits [7:0] CN_CONFIG, both
  programmed before the codeword is sent.
"""
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model.channel import BITS, channel_symbols, pack_symbol, transmit
from model.code import SYMBOLS, Encoder, build
from model.decoder import decode

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SEED = 7
DEFAULT_MAX_ITER = 8
DEFAULT_CONFIG = 0x08
LLR_SYMBOLS = 4
DEC_SYMBOLS = 16
CHANNEL_BITS = 79
LLR_DIGITS = (LLR_SYMBOLS * CHANNEL_BITS + 3) // 4
DEC_DIGITS = DEC_SYMBOLS * BITS // 4


@dataclass
class Entry:
    hard: np.ndarray
    costs: np.ndarray
    max_iter: int
    config: int
    decision: np.ndarray
    converged: bool
    iterations: int
    layers: int

    @property
    def status(self):
        return (int(self.converged) << 5) | (self.iterations & 31)


class Source:
    """Random codewords and their channel symbols, reproducible per case."""

    def __init__(self, code, case_number):
        self.code = code
        self.encoder = Encoder(code)
        self.case_number = case_number
        self.drawn = 0

    def draw(self, ebn0):
        generator = np.random.default_rng([SEED, self.case_number, self.drawn])
        self.drawn += 1
        word = self.encoder.encode(generator.integers(0, 16, self.encoder.dimension))
        if ebn0 is None:
            llr = np.where((word[:, None] >> np.arange(BITS)) & 1, -20.0, 20.0)
        else:
            llr = transmit(word, ebn0, generator)
        return word, channel_symbols(llr)

    def entry(self, ebn0, max_iter=DEFAULT_MAX_ITER, config=DEFAULT_CONFIG):
        word, (hard, costs) = self.draw(ebn0)
        result = decode(self.code, hard, costs, max_iter, config, statistics=True)
        entry = Entry(hard, costs, max_iter, config, result.decision, result.converged, result.iterations,
                      result.layers)
        return word, entry, result


def search(source, want, test, ebn0, limit=400, **settings):
    """Draw codewords until want of them pass test."""
    chosen = []
    while len(chosen) < want:
        if source.drawn >= limit:
            raise RuntimeError(f"case {source.case_number}: {len(chosen)} of {want} codewords after {limit} draws")
        word, entry, result = source.entry(ebn0, **settings)
        if test(word, entry, result, chosen):
            chosen.append((word, entry, result))
    return chosen


# CASES
def smoke(source):
    def test(word, entry, result, chosen):
        return entry.converged and entry.iterations not in [item[1].iterations for item in chosen]
    return search(source, 4, test, 3.9)


def workload(source):
    """Codewords that run all six layers of three iterations: converged in the sixth layer (k = 5)."""
    return search(source, 16, lambda word, entry, result, chosen: entry.converged and entry.layers == 6, 4.1)


def labels(source):
    pool = search(source, 24, lambda word, entry, result, chosen: entry.converged, 3.9)
    pool.sort(key=lambda item: -sum(item[2].pair_hazards))
    chosen = pool[:4]
    use = sum(item[2].label_use for item in chosen)
    if np.count_nonzero(use[1:]) != 15:
        raise RuntimeError("labels case misses a label")
    return chosen


def layers(source):
    clean = search(source, 1, lambda word, entry, result, chosen: entry.layers == 2, None)

    def test(word, entry, result, chosen):
        stop = entry.layers - 1
        return (entry.converged and result.changes[stop] == 0 and result.changes[stop - 1] > 0
                and entry.layers in wanted and entry.layers not in [item[1].layers for item in chosen])
    wanted = (3, 4, 5)
    return clean + search(source, 3, test, 4.4)


def limit(source):
    chosen = []
    for max_iter in (2, 3, 0):
        def test(word, entry, result, chosen):
            return not entry.converged and decode(source.code, entry.hard, entry.costs).converged
        chosen += search(source, 1, test, 3.9, max_iter=max_iter)
    return chosen


def config(source):
    generator = np.random.default_rng([SEED, source.case_number])
    chosen = []
    for offset in range(8):
        clip = offset % 4
        pair_offset = 1 + int(generator.integers(0, 7))
        word = (clip << 6) | (offset << 3) | pair_offset
        chosen += search(source, 1, lambda *arguments: True, 4.6, max_iter=5, config=word)

    # The pair offset is left unread, so every expected result must not depend on it.
    moved = 0
    for _, entry, result in chosen:
        shifted = decode(source.code, entry.hard, entry.costs, entry.max_iter, entry.config, pair_offset=True)
        moved += shifted.layers != result.layers or bool(np.any(shifted.decision != result.decision))
    print(f"config: {moved} of {len(chosen)} codewords decode differently when the pair offset is applied")
    return chosen


def resets(source):
    return search(source, 6, lambda word, entry, result, chosen: entry.converged and entry.iterations <= 2, 4.8)


CASE_BUILDERS = {
    "smoke": smoke,
    "workload": workload,
    "labels": labels,
    "layers": layers,
    "limit": limit,
    "config": config,
    "resets": resets,
}


# FILES
def llr_lines(entry):
    for beat in range(SYMBOLS // LLR_SYMBOLS):
        value = 0
        for j in range(LLR_SYMBOLS):
            symbol = LLR_SYMBOLS * beat + j
            value |= pack_symbol(entry.hard[symbol], entry.costs[symbol]) << (CHANNEL_BITS * j)
        yield f"{value:0{LLR_DIGITS}x}"


def dec_lines(decision):
    for beat in range(SYMBOLS // DEC_SYMBOLS):
        value = 0
        for j in range(DEC_SYMBOLS):
            value |= int(decision[DEC_SYMBOLS * beat + j]) << (BITS * j)
        yield f"{value:0{DEC_DIGITS}x}"


def write_case(name, entries):
    files = {
        "llr": [line for entry in entries for line in llr_lines(entry)],
        "dec": [line for entry in entries for line in dec_lines(entry.decision)],
        "status": [f"{entry.layers:02x}{entry.status:02x}" for entry in entries],
        "cfg": [f"{entry.max_iter:02x}{entry.config:02x}" for entry in entries],
    }
    for kind, lines in files.items():
        (CASES / f"{name}.{kind}.hex").write_text("\n".join(lines) + "\n")


def read_lines(path, digits):
    lines = path.read_text().split()
    for line in lines:
        if len(line) != digits or any(character not in "0123456789abcdefABCDEF" for character in line):
            raise ValueError(f"{path.name}: bad line {line!r}")
    return [int(line, 16) for line in lines]


def check_case(code, name):
    """Decode the LLR file again and compare with the expected files."""
    llr = read_lines(CASES / f"{name}.llr.hex", LLR_DIGITS)
    dec = read_lines(CASES / f"{name}.dec.hex", DEC_DIGITS)
    status = read_lines(CASES / f"{name}.status.hex", 4)
    settings = read_lines(CASES / f"{name}.cfg.hex", 4)
    count = len(status)
    if len(llr) != 256 * count or len(dec) != 64 * count or len(settings) != count:
        return [f"{name}: line counts {len(llr)}, {len(dec)}, {len(status)}, {len(settings)} do not match"]

    errors = []
    for n in range(count):
        symbols = []
        for beat in llr[256 * n: 256 * (n + 1)]:
            for j in range(LLR_SYMBOLS):
                symbols.append((beat >> (CHANNEL_BITS * j)) & ((1 << CHANNEL_BITS) - 1))
        hard = np.array([symbol & 15 for symbol in symbols])
        costs = np.array([[0] + [(symbol >> (BITS + 5 * (delta - 1))) & 31 for delta in range(1, 16)]
                          for symbol in symbols])
        max_iter, config_word = settings[n] >> 8, settings[n] & 255
        result = decode(code, hard, costs, max_iter, config_word)
        expected = list(dec_lines(result.decision))
        found = [f"{value:0{DEC_DIGITS}x}" for value in dec[64 * n: 64 * (n + 1)]]
        if expected != found:
            errors.append(f"{name} codeword {n}: decision differs")
        if status[n] != (result.layers << 8) | result.status:
            errors.append(f"{name} codeword {n}: status {status[n]:04x}, model {(result.layers << 8) | result.status:04x}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Write or check the decoder test cases.")
    parser.add_argument("--check", action="store_true", help="decode every stored case again and compare")
    arguments = parser.parse_args()
    code, _ = build()

    if arguments.check:
        errors = []
        for name in CASE_BUILDERS:
            try:
                errors += check_case(code, name)
            except (OSError, ValueError) as error:
                errors.append(str(error))
        for error in errors:
            print(error)
        print(f"{len(CASE_BUILDERS)} cases checked, {len(errors)} errors")
        return 1 if errors else 0

    CASES.mkdir(parents=True, exist_ok=True)
    for number, (name, builder) in enumerate(CASE_BUILDERS.items()):
        chosen = builder(Source(code, number))
        entries = [entry for _, entry, _ in chosen]
        for word, entry, result in chosen:
            if entry.converged and np.any(entry.decision != word):
                raise RuntimeError(f"{name}: converged to a different codeword")
        write_case(name, entries)
        summary = ", ".join(
            f"{entry.layers:02x}{entry.status:02x}/{entry.max_iter:02x}{entry.config:02x}" for entry in entries
        )
        hazards = sum(sum(result.pair_hazards) for _, _, result in chosen)
        print(f"{name}: {len(entries)} codewords, status/cfg {summary}, own-edge pair events {hazards}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
