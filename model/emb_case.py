# ----------------------------------------------------------------------------
# emb_case.py   case file expansion and testbench vector writer
# ----------------------------------------------------------------------------

import random

import numpy

import emb_model as model

VECTOR_MAGIC   = 0x454D4256
VECTOR_END     = 0x454E4421
VECTOR_VERSION = 2
ARITH_MAGIC    = 0x46503332


# ----------------------------------------------------------------------------
# Case expansion
# ----------------------------------------------------------------------------

def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def sample_list(spec):
    if spec is None or spec == "all":
        return list(range(model.SAMPLES))
    return [number(s) for s in spec]


def make_descriptors(case, rng):
    descriptors = []
    given = {number(t["table"]): t for t in case.get("tables", [])}
    for table in range(model.TABLES):
        spec = given.get(table)
        if spec is None:
            descriptors.append(model.Descriptor(rng.getrandbits(32), rng.getrandbits(32),
                                                rng.getrandbits(27), 0))
            continue
        row_base  = number(spec["row_base"]) if "row_base" in spec else rng.getrandbits(32)
        grad_base = number(spec["grad_base"]) if "grad_base" in spec else rng.getrandbits(32)
        rows      = number(spec["rows"])
        valid     = 1 if spec.get("valid", True) else 0
        if rows > model.ROW_LIMIT:
            raise ValueError(f"table {table} has more than 2^26 rows")
        descriptors.append(model.Descriptor(row_base, grad_base, rows, valid))
    return descriptors


def segment_ids(segment, rng):
    """(table, row, sample) triples of one segment of a batch."""
    kind = segment["kind"]
    tables = [number(t) for t in segment.get("tables", [0])]
    samples = sample_list(segment.get("samples"))
    low, high = (number(v) for v in segment.get("rows", [0, 1 << 20]))

    if kind == "uniform":
        return [(rng.choice(tables), rng.randrange(low, high), rng.choice(samples))
                for _ in range(number(segment["count"]))]

    if kind == "unique":
        chosen = set()
        ids = []
        while len(ids) < number(segment["count"]):
            key = (rng.choice(tables), rng.randrange(low, high))
            if key in chosen:
                continue
            chosen.add(key)
            ids.append((key[0], key[1], rng.choice(samples)))
        return ids

    if kind == "repeats":
        pool = [(rng.choice(tables), rng.randrange(low, high)) for _ in range(number(segment["pool"]))]
        ids = []
        for sample in samples:
            for key in rng.sample(pool, number(segment["rows_per_sample"])):
                ids.extend([(key[0], key[1], sample)] * number(segment["copies"]))
        return ids

    if kind == "hot":
        return [(number(segment["table"]), number(segment["row"]), number(segment["sample"]))] \
            * number(segment["count"])

    if kind == "explicit":
        return [tuple(number(v) for v in entry) for entry in segment["ids"]]

    raise ValueError(f"unknown segment kind {kind}")


def arrange(ids, how, rng):
    if how == "random":
        rng.shuffle(ids)
    elif how == "ascending":
        ids.sort()
    elif how == "descending":
        ids.sort(reverse=True)
    elif how != "none":
        raise ValueError(f"unknown arrangement {how}")
    return ids


def batch_words(spec, ids, rng):
    pass_bit = 1 if spec["pass"] == "bwd" else 0
    words = []
    for k, (table, row, sample) in enumerate(ids):
        word = (table << 32) | (row & model.MASK32) | (sample << 36)
        bit = pass_bit
        if spec.get("pass_bits", "all") == "first" and k > 0:
            bit = 1 - pass_bit
        word |= bit << 63
        if spec.get("reserved", False):
            word |= rng.getrandbits(22) << 41
        words.append(word)
    return words


def make_script(count, order, rng, distinct_beat_orders):
    """Beat delivery order whose fourth beats complete the rows in the given order."""
    for _ in range(1000):
        pending = {u: rng.sample(range(model.BEATS), model.BEATS) for u in range(count)}
        script = []
        next_final = 0
        while next_final < count:
            early = [u for u in range(count) if len(pending[u]) > 1]
            final = order[next_final]
            if len(pending[final]) == 1 and (not early or rng.random() < 0.3):
                script.append((final, pending[final].pop()))
                next_final += 1
            else:
                row = rng.choice(early)
                script.append((row, pending[row].pop()))
        if not distinct_beat_orders or beat_orders_differ(script):
            return script
    raise ValueError("no script with distinct beat orders")


def beat_orders_differ(script):
    first = [u for u, b in script if b == 0]
    second = [u for u, b in script if b == 1]
    return first != second


def completion_order(script):
    seen = {}
    order = []
    for row, _ in script:
        seen[row] = seen.get(row, 0) + 1
        if seen[row] == model.BEATS:
            order.append(row)
    return order


def expand(case):
    rng = random.Random(number(case.get("seed", 1)))
    descriptors = make_descriptors(case, rng)

    stream = []
    specs = []
    batch_ids = []
    for spec in case["batches"]:
        if "same_as" in spec:
            ids = list(batch_ids[number(spec["same_as"])])
        else:
            ids = []
            for segment in spec["ids"]:
                ids.extend(segment_ids(segment, rng))
            ids = arrange(ids, spec.get("arrange", "random"), rng)
        batch_ids.append(ids)
        words = batch_words(spec, ids, rng)
        last = spec.get("last", "normal")
        if last == "none" and len(words) != model.BATCH_MAX:
            raise ValueError("a batch without last must hold 512 IDs")
        for k, word in enumerate(words):
            stream.append((word, 1 if (k == len(words) - 1 and last == "normal") else 0))
        specs.append(spec)

    overrides = {}
    for entry in case.get("data", []):
        if "lanes" in entry:
            lanes = [number(v) for v in entry["lanes"]]
        else:
            lanes = [number(entry["value"])]
        lanes = (lanes * model.ELEMENTS)[:model.ELEMENTS]
        for table, row in entry["rows"]:
            overrides[descriptors[number(table)].read_address(number(row))] = lanes

    return {"rng": rng, "descriptors": descriptors, "stream": stream, "specs": specs,
            "overrides": overrides, "case": case}


def attach(case, batches):
    """Gradients and completion scripts of each framed batch."""
    rng = case["rng"]
    specs = case["specs"]
    if len(specs) != len(batches):
        raise ValueError("the batch list and the framed stream disagree")
    for batch, spec in zip(batches, specs):
        batch.spec = spec
        batch.script = None
        if batch.pass_bit:
            batch.grads = [[model.bf16_from_hash(rng.getrandbits(32)) for _ in range(model.LANES)]
                           for _ in range(model.POOL_BEATS)]
            for beat, value in spec.get("grad_values", {}).items():
                batch.grads[number(beat)] = [number(value)] * model.LANES
            continue
        order = spec.get("order")
        if order is None:
            continue
        count = len(batch.unique)
        if count > model.STAGING:
            raise ValueError("a scripted batch may hold at most 32 unique rows")
        if order == "sorted":
            order = list(range(count))
        elif order == "reverse":
            order = list(reversed(range(count)))
        elif order == "random":
            order = rng.sample(range(count), count)
        else:
            order = [number(u) for u in order]
        if sorted(order) != list(range(count)):
            raise ValueError("a completion order must name every unique row once")
        batch.script = make_script(count, order, rng, spec.get("distinct_beat_orders", False))
        batch.order = completion_order(batch.script)


# ----------------------------------------------------------------------------
# Vector file
# ----------------------------------------------------------------------------

class Words:
    def __init__(self):
        self.lines = []

    def add(self, value, note=None):
        text = f"{value & model.MASK32:08x}"
        self.lines.append(text if note is None else f"{text}  // {note}")

    def comment(self, text):
        self.lines.append(f"// {text}")


def vector_text(case, batches, case_path):
    words = Words()
    words.comment(f"Generated by model/emb_model.py from {case_path}, do not edit.")
    words.comment(f"Regenerate with: python3 model/emb_model.py {case_path} --vectors FILE")
    words.add(VECTOR_MAGIC, "magic")
    words.add(VECTOR_VERSION, "version")

    words.comment("descriptors: row base, gradient base, rows")
    for descriptor in case["descriptors"]:
        words.add(descriptor.row_base)
        words.add(descriptor.grad_base)
        words.add(descriptor.rows_word())

    words.add(len(batches), "batches")
    for number_, batch in enumerate(batches):
        spec = batch.spec
        source = number(spec["same_as"]) if "same_as" in spec else number_
        words.comment(f"batch {number_}")
        words.add(batch.pass_bit, "pass")
        words.add(len(batch.words), "ID words")
        words.add(batch.framing, "ends without last")
        words.add(batch.dropped, "dropped")
        words.add(len(batch.ids), "valid IDs")
        words.add(source, "same IDs as batch")
        if source == number_:
            for word, _ in batch.words:
                words.add(word & model.MASK32)
                words.add(word >> 32)
        words.add(len(batch.unique), "unique rows")
        if source == number_:
            for unique in batch.unique:
                pairs = []
                for sample in unique["samples"]:
                    if pairs and pairs[-1][0] == sample:
                        pairs[-1][1] += 1
                    else:
                        pairs.append([sample, 1])
                words.add(unique["read"] & model.MASK32)
                words.add(unique["read"] >> 32)
                words.add(unique["grad"][0] & model.MASK32)
                words.add(unique["grad"][0] >> 32)
                words.add(len(pairs))
                for sample, count in pairs:
                    words.add((count << 8) | sample)
        if batch.pass_bit:
            words.comment("gradient beats")
            for lanes in batch.grads:
                for word in model.beat_words(lanes, 16):
                    words.add(word)
            words.add(len(batch.writes), "scatter-add writes")
            words.add(model.writes_digest(batch.writes), "scatter-add digest")
        else:
            script = batch.script or []
            words.add(len(script), "scripted beats")
            for row, beat in script:
                words.add((row << 2) | beat)
            words.add(model.pooled_digest(batch.pooled) if batch.pooled else 0, "pooled digest")

    words.add(len(case["overrides"]), "memory rows given")
    for address, lanes in sorted(case["overrides"].items()):
        words.add(address & model.MASK32)
        words.add(address >> 32)
        for beat in range(model.BEATS):
            for word in model.beat_words(lanes[beat * model.LANES:(beat + 1) * model.LANES], 16):
                words.add(word)
    words.add(VECTOR_END, "end")
    return "\n".join(words.lines) + "\n"


# ----------------------------------------------------------------------------
# Arithmetic vectors
# ----------------------------------------------------------------------------

def numpy_add(a, b):
    pair = numpy.array([a, b], dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(over="ignore", invalid="ignore"):
        total = numpy.float32(pair[0] + pair[1])
    return int(numpy.array([total], dtype=numpy.float32).view(numpy.uint32)[0])


def is_normal_or_zero(x):
    exponent = (x >> 23) & 0xFF
    return exponent != 0xFF and (exponent != 0 or x & 0x7FFFFF == 0)


def arithmetic_text(spec, case_path):
    """Operand pairs with their sums and BF16 roundings, cross-checked with numpy."""
    rng = random.Random(number(spec.get("seed", 1)))
    corners = [number(v) for v in spec["corners"]]
    pairs = [(a, b) for a in corners for b in corners]

    for _ in range(number(spec["random"])):
        mode = rng.randrange(4)
        a = rng.getrandbits(32)
        if mode == 0:
            b = rng.getrandbits(32)
        elif mode == 1:
            b = (a ^ 0x80000000) ^ rng.getrandbits(6)
        elif mode == 2:
            shift = rng.randrange(0, 30)
            exponent = max(1, min(254, ((a >> 23) & 0xFF) - shift))
            b = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        else:
            a = model.bf16_widen(model.bf16_from_hash(a))
            b = model.bf16_widen(model.bf16_from_hash(rng.getrandbits(32)))
        pairs.append((a, b))

    words = Words()
    words.comment(f"Generated by model/emb_model.py from {case_path}, do not edit.")
    words.comment("records: a, b, a + b, {bf16(a + b), bf16(a)}")
    words.add(ARITH_MAGIC, "magic")
    words.add(len(pairs), "records")
    checked = 0
    for a, b in pairs:
        total = model.fp32_add(a, b)
        if all(is_normal_or_zero(x) for x in (a, b, total)) and total & 0x7FFFFFFF:
            if numpy_add(a, b) != total:
                raise AssertionError(f"model and numpy differ on {a:08x} + {b:08x}")
            checked += 1
        words.add(a)
        words.add(b)
        words.add(total)
        words.add((model.bf16_round(total) << 16) | model.bf16_round(a))
    words.add(VECTOR_END, "end")
    if checked < len(pairs) // 2:
        raise AssertionError("too few records were cross-checked with numpy")
    return "\n".join(words.lines) + "\n"
