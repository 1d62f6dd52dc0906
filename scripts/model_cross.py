#!/usr/bin/env python3
"""Compare the testbench's own model with the reference model, result by result.

Reads the lines that tests/model_cross/model_cross_tb.sv printed and recomputes every result with
model/pis_model.py. Exits 1 at the first difference and on any line it cannot parse.

Quad and vector results are words. IDLE results are one a pix edge, with the bench's target (what
a read returns once the edge's change has settled) and whether the bench holds the register at it
from this edge, and one a STATUS read, with the word offered and whether the bench accepted it.
"""

import argparse
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_MODEL = os.path.join(HERE, "..", "model", "pis_model.py")

WORD = r"[0-9a-f]{8}"
SEED_LINE = re.compile(r"SEED (\d+) (" + WORD + r")")
PIXEL = r"(" + WORD + r"(?:\." + WORD + r")*):([0-7])"
QUAD_LINE = re.compile(r"Q (\d+) (\w+) ([0-9a-f]{108}) ([0-3]) (" + WORD + r") (" + WORD + r") (" + WORD + r") ("
                       + WORD + r") " + " ".join([PIXEL] * 4))
VECTOR_LINE = re.compile(r"V (\d+) (\w+) ([0-9a-f]{35}) (" + WORD + r") (" + WORD + r") (" + WORD + r")")
IDLE_LINE = re.compile(r"I (\d+) (\w+) (\d+) (-|[01]{2}) ([01]) ([01]) ([01]) ([01])")
STATUS_LINE = re.compile(r"S (\d+) (\w+) (-?\d+) (" + WORD + r") ([01])")
COUNT_LINE = re.compile(r"COUNT (\d+)((?: \w+=\d+)*)")


class Mismatch(Exception):
    pass


def load_model(path):
    spec = importlib.util.spec_from_file_location("pis_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["pis_model"] = module
    spec.loader.exec_module(module)
    return module


def parse_quad(match):
    pixels = []
    for pixel in range(4):
        words = [int(word, 16) for word in match.group(9 + 2 * pixel).split(".")]
        pixels.append({"words": words, "sample": int(match.group(10 + 2 * pixel))})
    return {
        "kind": "quad",
        "index": int(match.group(1)),
        "group": match.group(2),
        "tdata": int(match.group(3), 16),
        "mode": int(match.group(4)),
        "registers": tuple(int(match.group(n), 16) for n in range(5, 9)),
        "pixels": pixels,
    }


def parse_vector(match):
    return {
        "kind": "vector",
        "index": int(match.group(1)),
        "group": match.group(2),
        "vector": int(match.group(3), 16),
        "positions": (int(match.group(4), 16), int(match.group(5), 16)),
        "value": int(match.group(6), 16),
    }


def parse_idle(match):
    quad = match.group(4)
    return {
        "kind": "idle",
        "index": int(match.group(1)),
        "group": match.group(2),
        "edge": int(match.group(3)),
        "quad": None if quad == "-" else {"first": quad[0] == "1", "last": quad[1] == "1"},
        "taken": match.group(5) == "1",
        "in_reset": match.group(6) == "1",
        "held": match.group(7) == "1",
        "target": match.group(8) == "1",
    }


def parse_status(match):
    return {
        "kind": "status",
        "index": int(match.group(1)),
        "group": match.group(2),
        "edge": int(match.group(3)),
        "word": int(match.group(4), 16),
        "accepted": match.group(5) == "1",
    }


def flip_bit(result, bit):
    """Change one bit of the bench's side of a result: words and sample of each pixel in turn, the
    IDLE target (bit 0) and whether the register is held at it (bit 1), or a STATUS verdict."""
    if result["kind"] == "idle":
        if bit > 1:
            raise ValueError(f"result {result['index']} has 2 bits")
        key = "target" if bit == 0 else "held"
        result[key] = not result[key]
        return
    if result["kind"] == "status":
        if bit > 0:
            raise ValueError(f"result {result['index']} has 1 bit")
        result["accepted"] = not result["accepted"]
        return
    if result["kind"] == "vector":
        if bit >= 32:
            raise ValueError(f"result {result['index']} has 32 bits")
        result["value"] ^= 1 << bit
        return
    for pixel in result["pixels"]:
        for position in range(len(pixel["words"])):
            if bit < 32:
                pixel["words"][position] ^= 1 << bit
                return
            bit -= 32
        if bit < 3:
            pixel["sample"] ^= 1 << bit
            return
        bit -= 3
    raise ValueError(f"result {result['index']} has fewer bits")


def describe_quad(model, result):
    quad = model.Quad.from_tdata(result["tdata"])
    pos0, pos1, priority, control = result["registers"]
    return (f"quad {result['tdata']:0108x} (I {' '.join(f'{v:08x}' for v in quad.i)}, J "
            f"{' '.join(f'{v:08x}' for v in quad.j)}, dI/dx {quad.di_dx:08x} dI/dy {quad.di_dy:08x} dJ/dx "
            f"{quad.dj_dx:08x} dJ/dy {quad.dj_dy:08x}, masks {' '.join(f'{m:02x}' for m in quad.mask)}), mode "
            f"{result['mode']}, SAMPLE_POS0 {pos0:08x} SAMPLE_POS1 {pos1:08x} PRIORITY {priority:08x} CONTROL "
            f"{control:08x}")


def check_quad(model, result):
    quad = model.Quad.from_tdata(result["tdata"])
    if quad.mode != result["mode"]:
        raise Mismatch(f"mode field {quad.mode} of the quad, line says {result['mode']}")
    config = model.Config.from_registers(*result["registers"])
    words = model.quad_words(quad, result["mode"], config)
    samples = model.quad_samples(quad, result["mode"], config)
    offsets = model.offsets_of_mode(result["mode"])
    for pixel, seen in enumerate(result["pixels"]):
        if len(seen["words"]) != len(offsets):
            raise Mismatch(f"pixel {pixel}: bench gives {len(seen['words'])} words, model writes offsets "
                           f"{list(offsets)} (effective mode {model.effective_mode(result['mode'])})")
        for offset in offsets:
            bench = seen["words"][offset]
            expected = words[offset][pixel]
            if bench != expected:
                raise Mismatch(f"pixel {pixel} offset {offset} (sample {samples[pixel]}): bench {bench:08x}, "
                               f"model {expected:08x}")
        expected_sample = 0 if samples[pixel] is None else samples[pixel]
        if seen["sample"] != expected_sample:
            raise Mismatch(f"pixel {pixel} sample index: bench {seen['sample']}, model {expected_sample} "
                           f"({'center' if samples[pixel] is None else 'sample'})")
    return 4 * len(offsets)


def describe_vector(result):
    vector = result["vector"]
    return (f"vector {vector:035x} (sample {vector >> 136 & 0xF}, X {vector >> 96 & 0xFFFFFFFF:08x}, dX/dx "
            f"{vector >> 64 & 0xFFFFFFFF:08x}, dX/dy {vector >> 32 & 0xFFFFFFFF:08x}), SAMPLE_POS0 "
            f"{result['positions'][0]:08x} SAMPLE_POS1 {result['positions'][1]:08x}")


def check_vector(model, result):
    vector = result["vector"]
    sample = vector >> 136 & 0xF
    value = vector >> 96 & 0xFFFFFFFF
    dx = vector >> 64 & 0xFFFFFFFF
    dy = vector >> 32 & 0xFFFFFFFF
    if sample == 8:
        expected = model.center_value(value)
    elif sample < 8:
        sx, sy = model.decode_positions(*result["positions"])[sample]
        own = (model.signed_nibble(vector >> 132), model.signed_nibble(vector >> 128))
        if own != (sx, sy):
            raise Mismatch(f"vector gives sample {sample} at {own}, its block at {(sx, sy)}")
        expected = model.evaluate(value, dx, dy, sx, sy)
    else:
        raise Mismatch(f"sample index {sample}")
    if result["value"] != expected:
        raise Mismatch(f"bench {result['value']:08x}, model {expected:08x}")
    return 1


class IdleCheck:
    """The pix edges so far, for the reference model's idle_register.

    Which quads open a wave is worked out here from their first and last bits by the interface
    rules, not taken from the bench: a quad with first set opens a wave (closing an open one), a
    quad without it opens one when none is open, and a wave closes at last or at its eighth quad.
    """

    def __init__(self, model):
        self.model = model
        self.edges = []
        self.edge_number = None
        self.open_quads = None
        self.closed = 0
        self.register = None

    def describe(self, result):
        if result["kind"] == "status":
            return f"STATUS word {result['word']:08x} read after pix edge {result['edge']}"
        quad = result["quad"]
        return (f"pix edge {result['edge']}: quad "
                f"{'none' if quad is None else 'first %d last %d' % (quad['first'], quad['last'])}, message "
                f"{'taken' if result['taken'] else 'none'}, {'in' if result['in_reset'] else 'out of'} pix reset")

    def check_edge(self, result):
        if self.edge_number is not None and result["edge"] != self.edge_number + 1:
            raise Mismatch(f"edge {result['edge']} follows edge {self.edge_number}")
        self.edge_number = result["edge"]
        quad = result["quad"]
        opens = False
        if result["in_reset"]:
            if quad is not None or result["taken"]:
                raise Mismatch("stimulus: a handshake at an edge in pix reset")
            self.open_quads = None
            self.closed = 0
        else:
            if result["taken"]:
                if self.closed == 0:
                    raise Mismatch("stimulus: a message taken with no closed wave")
                self.closed -= 1
            if quad is not None:
                opens = quad["first"] or self.open_quads is None
                if opens:
                    if self.open_quads is not None:
                        self.closed += 1
                    self.open_quads = 0
                self.open_quads += 1
                if quad["last"] or self.open_quads == 8:
                    self.open_quads = None
                    self.closed += 1
        self.edges.append(self.model.PixEdge(opens=opens, taken=result["taken"], in_reset=result["in_reset"]))

        # the register at this edge, and after one more edge without a handshake
        try:
            values = self.model.idle_register(self.edges + [self.model.PixEdge(in_reset=result["in_reset"])])
        except ValueError as error:
            raise Mismatch(f"model refuses the edges: {error}")
        self.register, settled = values[-2], values[-1]
        if result["target"] != settled:
            raise Mismatch(f"bench target {int(result['target'])}, model settles at {int(settled)}")
        if result["held"] and result["target"] != self.register:
            raise Mismatch(f"bench holds the register at {int(result['target'])} from this edge, model register "
                           f"{int(self.register)}")
        return 2 if result["held"] else 1

    # Reads are made only once the edges before them have settled, so the register's value is the
    # bit that the read returns. The bench takes COMMIT_PENDING and CONFIG_VALID from the read, so
    # the model's word is made with the offered word's own two low bits.
    def check_status(self, result):
        if result["edge"] != self.edge_number:
            raise Mismatch(f"read after edge {result['edge']}, the last edge seen is {self.edge_number}")
        if len(self.edges) < 2 or any(edge.opens or edge.taken for edge in self.edges[-2:]) \
                or self.edges[-1].in_reset != self.edges[-2].in_reset:
            raise Mismatch("stimulus: a read with a change in the last two edges")
        word = result["word"]
        expected = self.model.status_word(bool(word & 1), bool(word & 2), self.register)
        if result["accepted"] != (word == expected):
            raise Mismatch(f"bench {'accepts' if result['accepted'] else 'refuses'} STATUS {word:08x}, model reads "
                           f"{expected:08x}")
        return 1


def fail(text):
    print(f"MODEL CROSS FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="output of the model-cross harness")
    parser.add_argument("--model", default=DEFAULT_MODEL, help="reference model to import")
    parser.add_argument("--flip", metavar="RESULT:BIT", help="change one bit of one bench result first")
    arguments = parser.parse_args()
    model = load_model(arguments.model)

    flip = None
    if arguments.flip:
        result_text, _, bit_text = arguments.flip.partition(":")
        flip = (int(result_text), int(bit_text))

    seed = None
    count = None
    results = 0
    compared = 0
    idle_compared = 0
    groups = {}
    idle = IdleCheck(model)
    with open(arguments.results) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if count is not None:
                fail(f"line {number} after the count line: {line[:120]}")
            if seed is None:
                match = SEED_LINE.fullmatch(line)
                if not match:
                    fail(f"line {number} is not the seed line: {line[:120]}")
                seed = match.group(1)
                continue
            match = QUAD_LINE.fullmatch(line)
            if match:
                result = parse_quad(match)
                check, describe = check_quad, lambda r: describe_quad(model, r)
            elif match := IDLE_LINE.fullmatch(line):
                result = parse_idle(match)
                check, describe = lambda m, r: idle.check_edge(r), idle.describe
            elif match := STATUS_LINE.fullmatch(line):
                result = parse_status(match)
                check, describe = lambda m, r: idle.check_status(r), idle.describe
            else:
                match = VECTOR_LINE.fullmatch(line)
                if match:
                    result = parse_vector(match)
                    check, describe = check_vector, describe_vector
                else:
                    match = COUNT_LINE.fullmatch(line)
                    if not match:
                        fail(f"line {number} not parsed: {line[:120]}")
                    count = (int(match.group(1)),
                             {name: int(n) for name, n in (item.split("=") for item in match.group(2).split())})
                    continue

            if result["index"] != results:
                fail(f"line {number} holds result {result['index']}, expected result {results}")
            if flip and flip[0] == results:
                flip_bit(result, flip[1])
                print(f"result {results}: bit {flip[1]} of the bench's side changed")
            try:
                if result["kind"] in ("idle", "status"):
                    idle_compared += check(model, result)
                else:
                    compared += check(model, result)
            except Mismatch as difference:
                print(f"MODEL CROSS DIFFERENCE at result {results} ({result['group']}, line {number}): {difference}")
                print(f"  input: {describe(result)}")
                sys.exit(1)
            results += 1
            groups[result["group"]] = groups.get(result["group"], 0) + 1

    if count is None:
        fail(f"no count line after {results} results")
    if count[0] != results:
        fail(f"count line gives {count[0]} results, {results} were read")
    if count[1] != groups:
        fail(f"count line gives groups {count[1]}, read {groups}")
    if results == 0:
        fail("no results")
    if flip and flip[0] >= results:
        fail(f"no result {flip[0]} to change")
    edges = groups.get("idle", 0)
    reads = groups.get("status", 0)
    if edges == 0 or reads == 0:
        fail(f"{edges} IDLE edges and {reads} STATUS reads")
    print("  ".join(f"{name} {n}" for name, n in groups.items()))
    print(f"MODEL CROSS PASS {results} results: {results - edges - reads} quad and vector results, {compared} words "
          f"and values compared; {edges + reads} IDLE results ({edges} pix edges, {reads} STATUS reads), "
          f"{idle_compared} values compared; seed {seed}")


if __name__ == "__main__":
    main()
