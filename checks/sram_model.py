import argparse
import os
import re
import sys

RECORD = 20
SAMPLES_PER_CYCLE = 2
SAMPLE_NS = (2.0, 7.0)
# Output of each port in a record: byte offset, width and name
FIELDS = {
    "sp": (0, 64, "A_DOUT of u_sp"),
    "tp_a": (8, 32, "A_DOUT of u_blk.u_tp"),
    "tp_b": (12, 32, "B_DOUT of u_blk.u_tp"),
}
# Output that each planted cell shows on, by path and port
SHOWN = {("u_sp", "A"): "sp", ("u_blk.u_tp", "A"): "tp_a", ("u_blk.u_tp", "B"): "tp_b"}
FLAGS_OFFSET = 16
CHUNK = RECORD * 65536
DONE = re.compile(r"^sram_model_tb done (\d+) cycles seed (\d+)$")
ARMED = re.compile(r"^(\S+): stuck cell, word (\d+) bit (\d+) reads (\d) through port ([AB])$")
SUMMARY = re.compile(r"^(single-port A: |two-port A: |two-port B: |two-port accesses |stuck cell )")


class Failure(Exception):
    pass


def field(record, name):
    offset, width, _ = FIELDS[name]
    return int.from_bytes(record[offset:offset + width // 8], "little")


def where(index):
    cycle, sample = divmod(index, SAMPLES_PER_CYCLE)
    return f"cycle {cycle} sample {sample} ({10 * (cycle + 1) + SAMPLE_NS[sample]:.1f} ns)"


def first_difference(left, right):
    for start in range(0, len(left), CHUNK):
        if left[start:start + CHUNK] != right[start:start + CHUNK]:
            for position in range(start, min(start + CHUNK, len(left)), RECORD):
                if left[position:position + RECORD] != right[position:position + RECORD]:
                    return position // RECORD
    return None


def count_differences(left, right):
    count = 0
    for start in range(0, len(left), CHUNK):
        if left[start:start + CHUNK] != right[start:start + CHUNK]:
            for position in range(start, min(start + CHUNK, len(left)), RECORD):
                count += left[position:position + RECORD] != right[position:position + RECORD]
    return count


def describe(index, expected, actual, expected_name, actual_name):
    lines = [f"first difference at {where(index)}"]
    left = expected[index * RECORD:(index + 1) * RECORD]
    right = actual[index * RECORD:(index + 1) * RECORD]
    for name, (_, width, title) in FIELDS.items():
        a, b = field(left, name), field(right, name)
        if a != b:
            digits = width // 4
            lines.append(f"  {title}: {expected_name} {a:0{digits}x}, {actual_name} {b:0{digits}x}, bits {a ^ b:0{digits}x}")
    if left[FLAGS_OFFSET:] != right[FLAGS_OFFSET:]:
        lines.append(f"  flags: {expected_name} {left[FLAGS_OFFSET:].hex()}, {actual_name} {right[FLAGS_OFFSET:].hex()}")
    return lines


def read_log(path, cycles, seed):
    if not os.path.isfile(path):
        raise Failure(f"no log {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    done = [DONE.match(line) for line in lines if DONE.match(line)]
    if len(done) != 1:
        raise Failure("the run ended without its summary line")
    if int(done[0].group(1)) != cycles or int(done[0].group(2)) != seed:
        raise Failure(f"the run simulated {done[0].group(1)} cycles with seed {done[0].group(2)}, "
                      f"not {cycles} with seed {seed}")
    armed = [ARMED.match(line) for line in lines if ARMED.match(line)]
    summary = [line for line in lines if SUMMARY.match(line)]
    return armed, summary


def read_dump(path, cycles):
    if not os.path.isfile(path):
        raise Failure(f"no dump {path}")
    with open(path, "rb") as handle:
        data = handle.read()
    size = cycles * SAMPLES_PER_CYCLE * RECORD
    if len(data) != size:
        raise Failure(f"{path} holds {len(data)} bytes, {size} expected")
    return data


def compare(arguments):
    armed, summary = read_log(arguments.log, arguments.cycles, arguments.seed)
    run = read_dump(arguments.dump, arguments.cycles)
    samples = len(run) // RECORD
    flags = run[FLAGS_OFFSET::RECORD]
    for offset in range(1, RECORD - FLAGS_OFFSET):
        if run[FLAGS_OFFSET + offset::RECORD].count(0) != samples:
            raise Failure("flag bits other than bit 0 set in the dump")
    if flags.count(0) + flags.count(1) != samples:
        raise Failure("flag bits other than bit 0 set in the dump")

    if arguments.reference is None:
        if flags.count(1):
            raise Failure(f"the bench flags {flags.count(1)} samples with a stuck read in a run without a fault")
        if armed:
            raise Failure(f"a model armed a fault in a run without one: {armed[0].group(0)}")
        return [f"{samples} samples of {arguments.cycles} cycles written"], summary

    kit = read_dump(arguments.reference, arguments.cycles)
    if kit[FLAGS_OFFSET::RECORD].count(0) != samples:
        raise Failure("the reference dump flags stuck reads")

    if arguments.stuck is None:
        data = bytearray(run)
        data[FLAGS_OFFSET::RECORD] = bytes(samples)
        index = first_difference(kit, data)
        if index is not None:
            raise Failure("\n".join([f"{count_differences(kit, data)} of {samples} samples differ from the kit's"]
                                    + describe(index, kit, data, "kit", "run")
                                    + [f"armed: {match.group(0)}" for match in armed]))
        if armed:
            raise Failure(f"a model armed a fault in a run without one: {armed[0].group(0)}")
        if flags.count(1):
            raise Failure(f"the bench flags {flags.count(1)} samples with a stuck read in a run without a fault")
        return [f"{samples} samples equal to the kit's, bit for bit"], summary

    # A planted cell changes the run only at its bit, while the port holds a
    # read of the stuck word, and there only where the kit's bit differs.
    port, bit, value = arguments.stuck
    offset, width, title = FIELDS[port]
    if not 0 <= bit < width or value not in (0, 1):
        raise Failure(f"no bit {bit} at {value} in {title}")
    if not armed:
        raise Failure("no model printed an armed fault")
    expected = bytearray(kit)
    position = offset + bit // 8
    mask = 1 << (bit % 8)
    held = 0
    against = 0
    index = flags.find(1)
    while index != -1:
        held += 1
        byte = index * RECORD + position
        old = expected[byte]
        expected[byte] = (old | mask) if value else (old & ~mask)
        against += expected[byte] != old
        expected[index * RECORD + FLAGS_OFFSET] = 1
        index = flags.find(1, index + 1)
    index = first_difference(expected, run)
    if index is not None:
        raise Failure("\n".join([f"{count_differences(expected, run)} of {samples} samples differ from the kit's "
                                 f"with bit {bit} of {title} stuck at {value}"]
                                + describe(index, expected, run, "expected", "run")))
    if against == 0:
        raise Failure(f"no read of the stuck word returned a bit other than {value}, so the fault never showed")
    lines = [f"{against} samples differ from the kit's, all at bit {bit} of {title} at {value}, "
             f"of {held} samples that hold a read of the stuck word"]
    lines += [f"armed: {match.group(0)}" for match in armed]
    return lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--stuck", nargs=4, metavar=("PATH", "PORT", "BIT", "VALUE"))
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.stuck is not None:
        path, port, bit, value = arguments.stuck
        if (path, port) not in SHOWN:
            parser.error(f"no port {port} of an SRAM at {path}")
        arguments.stuck = (SHOWN[(path, port)], int(bit), int(value))

    try:
        lines, summary = compare(arguments)
        text = [f"PASS {arguments.label}: " + lines[0]] + ["  " + line for line in lines[1:] + summary]
        status = 0
    except Failure as failure:
        message = str(failure).split("\n")
        text = [f"FAIL {arguments.label}: " + message[0]] + ["  " + line for line in message[1:]]
        status = 1
    with open(arguments.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text) + "\n")
    print(text[0])
    return status


if __name__ == "__main__":
    sys.exit(main())
