"""Compares every output cycle of a bench run with the model given the run's skipped codewords and dropped write-backs."""

import argparse
import collections
import sys

import staircase as sc

RELEASE_CYCLES = 5                # input before the fifth cycle after rst_n rises is ignored
DECODE_OFFSET = {1: 1, 2: 4, 3: 3, 4: 4}   # decode period minus the pair's first block
GRID_BLOCKS = 40
MOST_INGEST_DELAY = 16            # partition grid behind the input port, cycles
REPORT_LIMIT = 8

LOG_FIELDS = {
    "skip": ("cycle", "partition", "grid_block", "grid_cycle", "pass", "first", "index"),
    "drop": ("cycle", "partition", "grid_block", "grid_cycle", "block", "row", "column", "value", "source"),
    "counters": ("cycle", "blocks", "decoded", "corrected", "failed", "symbols", "skipped", "dropped",
                 "align_lost"),
    "end": ("cycle",),
}
SOURCES = ("local", "remote")


class LogError(Exception):
    pass


# LOG READING

def read_word(text, path, number):
    if len(text) != 33:
        raise LogError("%s line %d: %r is not a 130-bit word" % (path, number, text))
    if any(digit not in "0123456789abcdef" for digit in text):
        return None
    word = int(text, 16)
    return (word >> 129) & 1, (word >> 128) & 1, word & ((1 << 128) - 1)


def read_stream(path):
    samples = []
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if end is not None:
                raise LogError("%s line %d: text after the end line" % (path, number))
            if len(fields) == 2 and fields[0] == "end":
                end = int(fields[1])
                continue
            if len(fields) != 4 or not fields[0].isdigit() or fields[1] not in ("0", "1", "x", "z"):
                raise LogError("%s line %d: cannot read %r" % (path, number, line.rstrip()))
            if int(fields[0]) != len(samples):
                raise LogError("%s line %d: cycle %s out of order" % (path, number, fields[0]))
            samples.append((fields[1] == "1", read_word(fields[2], path, number), read_word(fields[3], path, number)))
    if end is None:
        raise LogError("%s has no end line: the run was cut short" % path)
    if not samples:
        raise LogError("%s holds no cycle" % path)
    return samples


def read_omissions(path):
    events = collections.defaultdict(list)
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if ended:
                raise LogError("%s line %d: text after the end line" % (path, number))
            if not fields or fields[0] not in LOG_FIELDS:
                raise LogError("%s line %d: cannot read %r" % (path, number, line.rstrip()))
            kind = fields[0]
            names = LOG_FIELDS[kind]
            pairs = [field.partition("=") for field in fields[1:]]
            if [name for name, _, _ in pairs] != list(names) or any(not value for _, _, value in pairs):
                raise LogError("%s line %d: fields of %s are not %s" % (path, number, kind, " ".join(names)))
            entry = {}
            for name, _, value in pairs:
                if name == "source":
                    if value not in SOURCES:
                        raise LogError("%s line %d: source %r" % (path, number, value))
                    entry[name] = value
                elif value.isdigit():
                    entry[name] = int(value)
                else:
                    raise LogError("%s line %d: %s=%s is not a number" % (path, number, name, value))
            events[kind].append(entry)
            ended = kind == "end"
    if not ended:
        raise LogError("%s has no end line: the run was cut short" % path)
    return events


# SEGMENTS

class Segment:
    """Cycles from rst_n sampled high up to the next sample of it low."""

    def __init__(self, first, last):
        self.first = first
        self.last = last          # one past the last cycle
        self.skips = []
        self.drops = []
        self.counters = None

    def __len__(self):
        return self.last - self.first


def find_segments(samples):
    segments = []
    first = None
    for cycle, (running, _, _) in enumerate(samples + [(False, None, None)]):
        if running and first is None:
            first = cycle
        elif not running and first is not None:
            segments.append(Segment(first, cycle))
            first = None
    return segments


def owner(segments, cycle):
    """The segment that a monitor line belongs to: the last one started at or before its cycle."""
    chosen = None
    for segment in segments:
        if segment.first <= cycle:
            chosen = segment
    return chosen


# MODEL NUMBERING

def model_period(grid_starts, time, grid_cycle, grid_block, what):
    """Grid start and period of the partition's current period, from the cycle of a monitor line."""
    anchor = time - grid_cycle
    starts = [start for start in grid_starts if start <= anchor]
    if not starts:
        raise LogError("%s lies before the model's first grid start" % what)
    start = starts[-1]
    period = round((anchor - start) / sc.PERIOD)
    delay = anchor - start - period * sc.PERIOD
    if not 0 <= delay <= MOST_INGEST_DELAY or period % GRID_BLOCKS != grid_block:
        raise LogError("%s: grid block %d at cycle %d does not fit period %d of the grid started at %d"
                       % (what, grid_block, grid_cycle, period, start))
    return start, period


def earlier(period, number):
    return period - (period - number) % GRID_BLOCKS


def model_skip(grid_starts, time, event):
    what = "skip at cycle %d in partition %d" % (event["cycle"], event["partition"])
    if not 1 <= event["pass"] <= 4 or event["index"] > 15 or event["partition"] > 5:
        raise LogError("%s: pass %d, index %d" % (what, event["pass"], event["index"]))
    start, period = model_period(grid_starts, time, event["grid_cycle"], event["grid_block"], what)
    decode = earlier(period, event["first"]) + DECODE_OFFSET[event["pass"]]
    if decode not in (period, period - 1):
        raise LogError("%s: pass %d of pair %d is not one of period %d" % (what, event["pass"], event["first"], period))
    return sc.Skip(start, decode, event["pass"], sc.PARTITIONS * event["index"] + event["partition"])


def model_drop(grid_starts, time, event):
    what = "drop at cycle %d in partition %d" % (event["cycle"], event["partition"])
    if event["row"] % sc.PARTITIONS != event["partition"] or event["column"] >= sc.SIZE or event["value"] > 255:
        raise LogError("%s: row %d, column %d, value %d" % (what, event["row"], event["column"], event["value"]))
    start, period = model_period(grid_starts, time, event["grid_cycle"], event["grid_block"], what)
    return sc.Drop(start, earlier(period, event["block"]), event["row"], event["column"], event["value"])


def output_place(grid_starts, cycle):
    """Grid start, block, row and first column of the beat that leaves at an output cycle, or None."""
    time = cycle - sc.OUTPUT_DELAY
    starts = [start for start in grid_starts if start <= time]
    if not starts:
        return None
    period, grid_cycle = divmod(time - starts[-1], sc.PERIOD)
    row, beat = divmod(grid_cycle, sc.BEATS_PER_ROW)
    return starts[-1], period - 5, row, sc.BEAT_BYTES * beat


def byte_differences(place, seen, wanted):
    start, block, row, column = place
    difference = seen ^ wanted
    return {(start, block, row, column + byte): (difference >> (8 * byte)) & 0xFF
            for byte in range(sc.BEAT_BYTES) if (difference >> (8 * byte)) & 0xFF}


# COMPARISON

def compare_segment(number, segment, samples, report, radii):
    inputs = []
    seen = []
    for offset, cycle in enumerate(range(segment.first, segment.last)):
        _, word_in, word_out = samples[cycle]
        if word_in is None:
            raise LogError("segment %d: input unknown at cycle %d" % (number, cycle))
        inputs.append(sc.IDLE if offset < RELEASE_CYCLES else word_in)
        seen.append(word_out)
    length = len(segment)

    nominal = sc.StaircaseModel(radii=radii)
    nominal_out = sc.run(inputs, length, nominal)
    grid_starts = nominal.grid_starts

    skips = [model_skip(grid_starts, event["cycle"] - segment.first, event) for event in segment.skips]
    drops = [model_drop(grid_starts, event["cycle"] - segment.first, event) for event in segment.drops]
    omissions = sc.Omissions(skips, drops)
    model = sc.StaircaseModel(omissions=omissions, radii=radii)
    wanted = sc.run(inputs, length, model)
    skipped_only = sc.run(inputs, length, sc.StaircaseModel(omissions=sc.Omissions(skips), radii=radii))

    problems = []

    # every cycle, bit for bit
    differing = []
    for offset in range(length):
        if seen[offset] != wanted[offset]:
            differing.append(offset)
    for offset in differing[:REPORT_LIMIT]:
        cycle = segment.first + offset
        place = output_place(grid_starts, offset)
        if seen[offset] is None:
            detail = "output unknown"
        elif seen[offset][:2] != wanted[offset][:2] or place is None:
            detail = "valid %d start %d, model valid %d start %d" % (seen[offset][0], seen[offset][1],
                                                                      wanted[offset][0], wanted[offset][1])
        else:
            bytes_off = byte_differences(place, seen[offset][2], wanted[offset][2])
            detail = ", ".join("block %d row %d column %d: %02x, model %02x" % (
                block, row, column, (seen[offset][2] >> (8 * (column % sc.BEAT_BYTES))) & 0xFF,
                (wanted[offset][2] >> (8 * (column % sc.BEAT_BYTES))) & 0xFF)
                for (_, block, row, column) in sorted(bytes_off))
        problems.append("cycle %d: %s" % (cycle, detail))
    if len(differing) > REPORT_LIMIT:
        problems.append("%d more cycles differ" % (len(differing) - REPORT_LIMIT))

    # omissions that the model never met
    unused_skips, unused_drops = omissions.unused()
    for skip in unused_skips:
        problems.append("skip of codeword %d in pass %d of period %d met no decode" % (skip.index, skip.pass_number,
                                                                                        skip.period))
    for drop in unused_drops:
        problems.append("drop of block %d row %d column %d value %02x met no correction" % (
            drop.block, drop.row, drop.column, drop.value))

    # dropped write-backs against the bytes that leave uncorrected
    uncorrected = {}
    for offset in range(length):
        place = output_place(grid_starts, offset)
        if seen[offset] is None or place is None or not skipped_only[offset][0]:
            continue
        uncorrected.update(byte_differences(place, seen[offset][2], skipped_only[offset][2]))
    leaving_blocks = {(place[0], place[1]) for place in (output_place(grid_starts, offset) for offset in range(length)
                                                          if skipped_only[offset][0] and skipped_only[offset][1])}
    expected = {}
    leaving_drops = 0
    for drop in drops:
        if (drop.grid, drop.block) in leaving_blocks:
            leaving_drops += 1
            key = (drop.grid, drop.block, drop.row, drop.column)
            expected[key] = expected.get(key, 0) ^ drop.value
    expected = {key: value for key, value in expected.items() if value}
    if uncorrected != expected:
        extra = sorted(set(uncorrected) - set(expected))
        missing = sorted(set(expected) - set(uncorrected))
        problems.append("%d bytes leave uncorrected against %d dropped write-backs in leaving blocks"
                        " (%d not dropped, %d dropped but corrected or with another value)"
                        % (len(uncorrected), leaving_drops, len(extra), len(missing)))
        for _, block, row, column in (extra + missing)[:REPORT_LIMIT]:
            problems.append("uncorrected byte against drops: block %d row %d column %d" % (block, row, column))

    # counters read from the design
    counters = segment.counters
    settled = False
    if counters is None:
        if segment.skips or segment.drops:
            problems.append("no counter values for a segment with omissions")
    else:
        if counters["skipped"] != len(segment.skips):
            problems.append("SKIPPED %d, %d skipped codewords logged" % (counters["skipped"], len(segment.skips)))
        if counters["dropped"] != len(segment.drops):
            problems.append("DROPPED %d, %d dropped write-backs logged" % (counters["dropped"], len(segment.drops)))
        last_input = max((offset for offset, word in enumerate(inputs) if word[0]), default=-1)
        settled = model.counters["align_lost"] == 0 and last_input + sc.LATENCY <= length
        if settled:
            for name in ("blocks", "decoded", "corrected", "failed", "symbols"):
                if counters[name] != model.counters[name]:
                    problems.append("%s %d, the model with the same omissions counts %d"
                                    % (name.upper(), counters[name], model.counters[name]))

    blocks_out = sum(1 for word in seen if word is not None and word[0] and word[1])
    off_nominal = 0
    for offset in range(length):
        place = output_place(grid_starts, offset)
        if seen[offset] is not None and place is not None and nominal_out[offset][0]:
            off_nominal += len(byte_differences(place, seen[offset][2], nominal_out[offset][2]))

    if blocks_out == 0 and not segment.skips and not segment.drops and not problems:
        return problems, blocks_out
    report.append("segment %d: cycles %d to %d, %d blocks out, %d cycles differ, %d skips, %d drops"
                  " (%d in leaving blocks), %d bytes left uncorrected, %d bytes off the model without omissions,"
                  " counters %s"
                  % (number, segment.first, segment.last - 1, blocks_out, len(differing), len(segment.skips),
                     len(segment.drops), leaving_drops, len(uncorrected), off_nominal,
                     "not read" if counters is None else "compared in full" if settled else "SKIPPED and DROPPED only"))
    return problems, blocks_out


def compare_run(stream_path, omission_path, expect_omissions, radii):
    samples = read_stream(stream_path)
    events = read_omissions(omission_path)
    segments = find_segments(samples)
    if not segments:
        raise LogError("%s: rst_n is never high" % stream_path)
    for kind, attribute in (("skip", "skips"), ("drop", "drops")):
        for event in events[kind]:
            segment = owner(segments, event["cycle"])
            if segment is None:
                raise LogError("%s at cycle %d comes before the first reset ends" % (kind, event["cycle"]))
            getattr(segment, attribute).append(event)

    # A segment's counters are the first values written after its end, by its
    # own reset or at the end of the run.
    for index, segment in enumerate(segments):
        limit = segments[index + 1].last if index + 1 < len(segments) else None
        for counters in events["counters"]:
            if counters["cycle"] >= segment.last and (limit is None or counters["cycle"] < limit):
                segment.counters = counters
                break

    report = []
    problems = []
    blocks = 0
    for number, segment in enumerate(segments, 1):
        found, blocks_out = compare_segment(number, segment, samples, report, radii)
        problems += ["segment %d: %s" % (number, problem) for problem in found]
        blocks += blocks_out
    skips = sum(len(segment.skips) for segment in segments)
    drops = sum(len(segment.drops) for segment in segments)
    if expect_omissions and skips + drops == 0:
        problems.append("the run skipped no codeword and dropped no write-back, where omissions were expected")
    return report, problems, (len(segments), blocks, skips, drops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stream", required=True, help="port stream written by the bench (+stream_log)")
    parser.add_argument("--omissions", required=True, help="omission log written by the bench (+omission_log)")
    parser.add_argument("--name", default="run", help="name of the run in the verdict")
    parser.add_argument("--expect-omissions", action="store_true",
                        help="fail unless the run has at least one skip or drop")
    parser.add_argument("--release", choices=sorted(sc.RADII), default="1.0.1",
                        help="release whose decoding radii the model takes")
    arguments = parser.parse_args()

    try:
        report, problems, (segments, blocks, skips, drops) = compare_run(arguments.stream, arguments.omissions,
                                                                        arguments.expect_omissions,
                                                                        sc.RADII[arguments.release])
    except (OSError, LogError, ValueError) as error:
        print("omissions %s: FAIL, %s" % (arguments.name, error))
        return 1
    for line in report:
        print(line)
    for problem in problems:
        print("MISMATCH %s" % problem)
    print("omissions %s: %s, %d segments, %d blocks compared bit for bit, %d skips, %d drops"
          % (arguments.name, "FAIL" if problems else "PASS", segments, blocks, skips, drops))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
