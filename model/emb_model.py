#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# emb_model.py   bit-exact reference model of Invar-EMB
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

MASK32     = 0xFFFFFFFF
QNAN32     = 0x7FC00000
QNAN16     = 0x7FC0
BATCH_MAX  = 512
SAMPLES    = 32
BEATS      = 4
LANES      = 16
ELEMENTS   = BEATS * LANES
POOL_BEATS = SAMPLES * BEATS
TABLES     = 16
STAGING    = 32
ROW_LIMIT  = 1 << 26

DIGEST_SEED  = 0x811C9DC5
DIGEST_PRIME = 0x01000193


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def fp32_is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def fp32_flush(x):
    if (x >> 23) & 0xFF == 0:
        return x & 0x80000000
    return x


def fp32_units(x):
    """Magnitude of a flushed finite FP32 value in units of 2^-149."""
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return 0
    return ((1 << 23) | (x & 0x7FFFFF)) << (exponent - 1)


def fp32_add(a, b):
    """IEEE binary32 add, nearest even, subnormals flushed, canonical NaN."""
    if fp32_is_nan(a) or fp32_is_nan(b):
        return QNAN32

    sign_a = a >> 31
    sign_b = b >> 31
    inf_a = (a & 0x7FFFFFFF) == 0x7F800000
    inf_b = (b & 0x7FFFFFFF) == 0x7F800000
    if inf_a and inf_b:
        return a if sign_a == sign_b else QNAN32
    if inf_a:
        return a
    if inf_b:
        return b

    a = fp32_flush(a)
    b = fp32_flush(b)
    value_a = fp32_units(a)
    value_b = fp32_units(b)
    if value_a == 0 and value_b == 0:
        return (sign_a & sign_b) << 31

    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to 24 significant bits
    shift = max(magnitude.bit_length() - 24, 0)
    quotient = magnitude >> shift
    if shift > 0:
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1

    # every exact sum below 2^-126 is a subnormal, so no rounding happens there
    if quotient < 1 << 23:
        return sign << 31
    exponent = shift + 1
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (exponent << 23) | (quotient & 0x7FFFFF)


def bf16_round(x):
    """FP32 to BF16, nearest even; NaN to 0x7FC0, below the smallest normal to zero."""
    if fp32_is_nan(x):
        return QNAN16
    if (x >> 23) & 0xFF == 0xFF:
        return x >> 16
    rounded = ((x + 0x7FFF + ((x >> 16) & 1)) >> 16) & 0xFFFF
    if (rounded >> 7) & 0xFF == 0:
        return rounded & 0x8000
    return rounded


def bf16_widen(x):
    return (x & 0xFFFF) << 16


# ----------------------------------------------------------------------------
# Hashes the testbench repeats
# ----------------------------------------------------------------------------

def hash32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def bf16_from_hash(h):
    """A BF16 value spread over 40 binades, with a few zeros and subnormals."""
    select = h & 0xFF
    sign = (h >> 31) & 1
    if select < 3:
        return sign << 15
    if select < 6:
        return (sign << 15) | ((h >> 9) & 0x7F) | 1
    exponent = 107 + ((h >> 9) & 0xFFFF) % 40
    return (sign << 15) | (exponent << 7) | ((h >> 16) & 0x7F)


def memory_lane(address, beat, lane):
    """Default memory contents: BF16 lane of a 128-byte row at a 33-bit address."""
    key = (address & MASK32) ^ hash32(((address >> 32) & 1) + 0x9E3779B9)
    key = (key + (beat * LANES + lane) * 0x85EBCA6B) & MASK32
    return bf16_from_hash(hash32(key))


def digest_update(digest, word):
    return ((digest ^ (word & MASK32)) * DIGEST_PRIME) & MASK32


def digest_words(words, digest=DIGEST_SEED):
    for word in words:
        digest = digest_update(digest, word)
    return digest


def beat_words(lanes, width):
    """Pack lane values into 32-bit words, lane 0 in the low bits."""
    value = 0
    for j, lane in enumerate(lanes):
        value |= (lane & ((1 << width) - 1)) << (width * j)
    return [(value >> (32 * k)) & MASK32 for k in range(len(lanes) * width // 32)]


# ----------------------------------------------------------------------------
# Descriptors and ID words
# ----------------------------------------------------------------------------

class Descriptor:
    def __init__(self, row_base, grad_base, rows, valid):
        self.row_base  = row_base & MASK32
        self.grad_base = grad_base & MASK32
        self.rows      = rows
        self.valid     = valid

    def rows_word(self):
        return (self.valid << 31) | (self.rows & 0x7FFFFFF)

    def accepts(self, row):
        return self.valid and row < self.rows

    def read_address(self, row):
        return ((self.row_base << 1) + row) & ((1 << 33) - 1)

    def grad_address(self, row, beat):
        return ((self.grad_base << 2) + (row << 2) + beat) & ((1 << 34) - 1)


def id_fields(word):
    return (word >> 32) & 0xF, word & MASK32, (word >> 36) & 0x1F, (word >> 63) & 1


# ----------------------------------------------------------------------------
# Batches
# ----------------------------------------------------------------------------

class Batch:
    def __init__(self, pass_bit, first):
        self.pass_bit  = pass_bit
        self.first     = first
        self.words     = []
        self.ids       = []
        self.dropped   = 0
        self.framing   = 0
        self.unique    = []
        self.grads     = None
        self.order     = None
        self.pooled    = None
        self.writes    = None

    def build_map(self, descriptors):
        """Sort on {table, row, sample} and group the unique rows."""
        self.ids.sort()
        self.unique = []
        for table, row, sample in self.ids:
            if self.unique and self.unique[-1]["key"] == (table, row):
                self.unique[-1]["samples"].append(sample)
                continue
            descriptor = descriptors[table]
            self.unique.append({"key": (table, row), "samples": [sample],
                                "read": descriptor.read_address(row),
                                "grad": [descriptor.grad_address(row, b) for b in range(BEATS)]})

    def map_entries(self):
        entries = []
        for unique in self.unique:
            row = unique["key"][1]
            for k, sample in enumerate(unique["samples"]):
                entries.append(((1 if k == 0 else 0) << 31) | (sample << 26) | row)
        return entries


def frame_stream(stream, descriptors):
    """Split the ID link stream into batches as ingress frames them."""
    batches = []
    current = None
    for index, (word, last) in enumerate(stream):
        if current is None:
            current = Batch((word >> 63) & 1, index)
        current.words.append((word, last))
        table, row, sample, _ = id_fields(word)
        if descriptors[table].accepts(row):
            current.ids.append((table, row, sample))
        else:
            current.dropped += 1
        if last or len(current.words) == BATCH_MAX:
            current.framing = 0 if last else 1
            batches.append(current)
            current = None
    if current is not None:
        raise ValueError("the ID stream ends inside a batch")
    for batch in batches:
        batch.build_map(descriptors)
    return batches


def forward(batch, row_data):
    """Pooled BF16 beats for rows added in the given completion order."""
    sums = [[0] * ELEMENTS for _ in range(SAMPLES)]
    for index in batch.order:
        unique = batch.unique[index]
        data = row_data(unique["read"])
        for sample in unique["samples"]:
            for element in range(ELEMENTS):
                sums[sample][element] = fp32_add(sums[sample][element], bf16_widen(data[element]))
    pooled = []
    for beat_index in range(POOL_BEATS):
        sample, beat = divmod(beat_index, BEATS)
        pooled.append([bf16_round(sums[sample][beat * LANES + j]) for j in range(LANES)])
    return pooled


def backward(batch):
    """Scatter-add writes in map order, four a unique row."""
    writes = []
    for unique in batch.unique:
        for beat in range(BEATS):
            lanes = []
            for j in range(LANES):
                total = None
                for sample in unique["samples"]:
                    gradient = bf16_widen(batch.grads[sample * BEATS + beat][j])
                    total = fp32_flush(gradient) if total is None else fp32_add(total, gradient)
                lanes.append(total)
            writes.append((unique["grad"][beat], lanes))
    return writes


def pooled_digest(pooled):
    digest = DIGEST_SEED
    for lanes in pooled:
        digest = digest_words(beat_words(lanes, 16), digest)
    return digest


def writes_digest(writes):
    digest = DIGEST_SEED
    for address, lanes in writes:
        digest = digest_words([address & MASK32, address >> 32] + beat_words(lanes, 32), digest)
    return digest


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def run_case(case_path):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import emb_case
    case = emb_case.expand(json.loads(Path(case_path).read_text()))
    descriptors = case["descriptors"]
    batches = frame_stream(case["stream"], descriptors)
    emb_case.attach(case, batches)

    def row_data(address):
        if address in case["overrides"]:
            return case["overrides"][address]
        return [memory_lane(address, e // LANES, e % LANES) for e in range(ELEMENTS)]

    for batch in batches:
        if batch.pass_bit == 0 and batch.order is not None:
            batch.pooled = forward(batch, row_data)
        if batch.pass_bit == 1:
            batch.writes = backward(batch)
    return case, batches


def report(batches):
    lines = []
    for number, batch in enumerate(batches):
        kind = "bwd" if batch.pass_bit else "fwd"
        lines.append(f"batch {number} {kind} ids {len(batch.words)} valid {len(batch.ids)} "
                     f"dropped {batch.dropped} framing {batch.framing} unique {len(batch.unique)}")
        entries = batch.map_entries()
        for start in range(0, len(entries), 8):
            lines.append(f"  map {start:3d} " + " ".join(f"{e:08x}" for e in entries[start:start + 8]))
        if batch.pooled is not None:
            lines.append(f"  pooled digest {pooled_digest(batch.pooled):08x}")
            for beat_index, lanes in enumerate(batch.pooled):
                if any(lanes):
                    lines.append(f"  pool {beat_index:3d} " + " ".join(f"{v:04x}" for v in lanes))
        if batch.writes is not None:
            lines.append(f"  writes {len(batch.writes)} digest {writes_digest(batch.writes):08x}")
            for address, lanes in batch.writes:
                lines.append(f"  sadd {address:09x} " + " ".join(f"{v:08x}" for v in lanes))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Invar-EMB reference model")
    parser.add_argument("case", help="case file (JSON) in tests/cases")
    parser.add_argument("--vectors", help="write the testbench vector file here")
    parser.add_argument("--report", help="write the expected outputs as text here ('-' for stdout)")
    args = parser.parse_args()

    spec = json.loads(Path(args.case).read_text())
    if spec.get("kind") == "arithmetic":
        sys.path.insert(0, str(Path(__file__).resolve().parent))
        import emb_case
        text = emb_case.arithmetic_text(spec, args.case)
        if args.vectors:
            Path(args.vectors).write_text(text)
        if args.report == "-":
            sys.stdout.write(text)
        return

    case, batches = run_case(args.case)
    if args.vectors:
        import emb_case
        Path(args.vectors).write_text(emb_case.vector_text(case, batches, args.case))
    if args.report:
        text = report(batches)
        if args.report == "-":
            sys.stdout.write(text)
        else:
            Path(args.report).write_text(text)


if __name__ == "__main__":
    main()
