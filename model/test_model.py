"""Self checks of the reference model."""

import random
import sys
import traceback

import staircase as sc


def clean_blocks(count, seed):
    encoder = sc.Encoder(random.Random(seed))
    return [encoder.next_block() for _ in range(count)]


def stream_of(block, beats=sc.PERIOD):
    return [(1, int(beat == 0), data) for beat, data in enumerate(sc.block_beats(block)[:beats])]


def idle(cycles):
    return [sc.IDLE] * cycles


def simulate(stream):
    model = sc.StaircaseModel()
    outputs = sc.run(stream, len(stream) + sc.LATENCY + sc.PERIOD, model)
    return model, outputs


def start_times(outputs):
    return [time for time, (_, start, _) in enumerate(outputs) if start]


def valid_count(outputs):
    return sum(valid for valid, _, _ in outputs)


# CHECKS

def check_encoder():
    blocks = [sc.zero_block()] + clean_blocks(3, 1)
    for older, newer in zip(blocks, blocks[1:]):
        for index in range(sc.SIZE):
            assert sc.syndromes(sc.codeword(older, newer, index)) == 0, "nonzero syndromes in codeword %d" % index


def check_decode_exact():
    mismatches = sc.self_test(trials=150, seed=2)
    assert not mismatches, "%d mismatches, first: %s" % (len(mismatches), mismatches[0])


def check_beyond_capability():
    generator = random.Random(3)
    outcomes = {sc.FAILED: 0, sc.APPLIED: 0}
    for count in [5] * 400 + [20] * 100:
        received = bytearray(sc.LENGTH)
        for position in generator.sample(range(sc.LENGTH), count):
            received[position] = generator.randrange(1, 256)
        status, corrections = sc.decode(sc.syndromes(received))
        assert status in outcomes, "unexpected status %s" % status
        positions = [position for position, _ in corrections]
        assert len(positions) <= sc.CAPABILITY and len(set(positions)) == len(positions)
        assert all(0 <= position < sc.LENGTH for position in positions)
        outcomes[status] += 1
    assert outcomes[sc.FAILED] > 0


def check_period_loop():
    blocks = clean_blocks(8, 4)
    generator = random.Random(5)
    stream = []
    errors = 0
    for number, block in enumerate(blocks):
        received = sc.copy_block(block)
        if number:
            for column in generator.sample(range(sc.SIZE), 4):
                received[number * 7][column] ^= generator.randrange(1, 256)
        for _ in range(6):
            received[generator.randrange(sc.SIZE)][generator.randrange(sc.SIZE)] ^= 0x5A
        errors += sum(sent != got for clean_row, row in zip(block, received) for sent, got in zip(clean_row, row))
        stream += stream_of(received)

    model, outputs = simulate(stream)
    expected = [beat for block in blocks for beat in sc.block_beats(block)]
    leaving = [data for valid, _, data in outputs if valid]
    assert start_times(outputs) == [sc.LATENCY + sc.PERIOD * number for number in range(8)]
    assert leaving == expected, "output differs from the encoded blocks"
    assert model.counters["symbols"] == errors
    assert max(model.period_reads) == 4 * sc.SIZE


def check_alignment():
    blocks = clean_blocks(8, 6)

    # idle period between blocks
    model, outputs = simulate(stream_of(blocks[0]) + idle(sc.PERIOD) + stream_of(blocks[1]))
    assert start_times(outputs) == [sc.LATENCY, sc.LATENCY + 2 * sc.PERIOD]
    assert model.counters["decoded"] == 0 and model.counters["align_lost"] == 0

    # in_start off the grid starts a new grid at once
    stream = stream_of(blocks[0]) + stream_of(blocks[1]) + idle(1) + stream_of(blocks[2])
    model, outputs = simulate(stream)
    assert model.counters["align_lost"] == 1 and model.counters["blocks"] == 3
    assert start_times(outputs) == [2 * sc.PERIOD + 1 + sc.LATENCY]

    # in_valid falling inside a block, then in_valid alone while no grid
    stream = stream_of(blocks[0]) + stream_of(blocks[1], beats=300) + idle(20)
    stream += [(1, 0, 7)] * 5 + [(0, 1, 0)] + idle(10) + stream_of(blocks[2])
    model, outputs = simulate(stream)
    assert model.counters["align_lost"] == 1 and model.counters["blocks"] == 2
    assert start_times(outputs) == [len(stream) - sc.PERIOD + sc.LATENCY]

    # in_valid high inside an idle period
    stream = stream_of(blocks[0]) + idle(40) + [(1, 0, 1)] + idle(sc.PERIOD) + stream_of(blocks[1])
    model, outputs = simulate(stream)
    assert model.counters["align_lost"] == 1
    assert start_times(outputs) == [len(stream) - sc.PERIOD + sc.LATENCY]

    # a loss cuts the leaving block at the grid cycle of the loss
    stream = [cycle for block in blocks[:6] for cycle in stream_of(block)] + idle(10) + stream_of(blocks[6])
    model, outputs = simulate(stream)
    cut = 6 * sc.PERIOD + 10 + sc.OUTPUT_DELAY
    assert start_times(outputs) == [sc.LATENCY, sc.LATENCY + sc.PERIOD, cut + 5 * sc.PERIOD]
    assert outputs[cut - 1][0] == 1 and outputs[cut][0] == 0
    assert valid_count(outputs) == sc.PERIOD + 10 + sc.PERIOD
    assert all(data == 0 for valid, _, data in outputs if not valid)


def check_write_backs():
    blocks = clean_blocks(4, 7)
    generator = random.Random(8)
    received = [sc.copy_block(block) for block in blocks]

    # local write-backs from row 7 of block 1
    local_columns = sorted(generator.sample(range(sc.SIZE), 4))
    for column in local_columns:
        received[1][7][column] ^= generator.randrange(1, 256)

    # incoming write-backs from row 12 of block 2, rejected by its row decode
    incoming_columns = sorted(generator.sample(range(sc.SIZE), 6))
    while True:
        for column in incoming_columns:
            received[2][12][column] = blocks[2][12][column] ^ generator.randrange(1, 256)
        status, _ = sc.decode(sc.syndromes(sc.codeword(received[1], received[2], 12)))
        if status == sc.FAILED:
            break

    stream = [cycle for block in received for cycle in stream_of(block)]
    trace = []
    model = sc.StaircaseModel(trace)
    outputs = sc.run(stream, len(stream) + sc.LATENCY + sc.PERIOD, model)
    expected = [sc.WriteBack(1, 1, 1, False, 1, 7, column) for column in local_columns]
    expected += [sc.WriteBack(3, 1, 0, True, 2, 12, column) for column in incoming_columns]
    assert sorted(sc.write_backs(trace)) == sorted(expected), "write-backs differ: %s" % sc.write_backs(trace)
    assert model.counters["symbols"] == len(expected)
    expected_beats = [beat for block in blocks for beat in sc.block_beats(block)]
    assert [data for valid, _, data in outputs if valid] == expected_beats


def check_final_pass_rejection():
    blocks = clean_blocks(2, 9)
    generator = random.Random(10)
    received = [sc.copy_block(block) for block in blocks]
    errors = {5: sorted(generator.sample(range(sc.SIZE), 4)), 8: sorted(generator.sample(range(sc.SIZE), 3))}
    for row, columns in errors.items():
        for column in columns:
            received[1][row][column] ^= generator.randrange(1, 256)

    # codeword 5 of pair (0, 1) locates four errors, codeword 8 three
    for pass_number in range(1, 5):
        for rule in (None, False, True):
            trace = []
            if rule is None:
                model = sc.StaircaseModel(trace)
            else:
                model = sc.StaircaseModel(trace, reject_final_four=rule)
            model.blocks = {0: sc.copy_block(received[0]), 1: sc.copy_block(received[1])}
            model._decode_pair(1, pass_number, 0)
            rejected = bool(rule) and pass_number == 4
            case = "pass %d, rule %s" % (pass_number, rule)

            statuses = {index: (status, len(corrections)) for _, _, _, index, status, corrections in trace}
            assert statuses == {5: (sc.REJECTED if rejected else sc.APPLIED, 4), 8: (sc.APPLIED, 3)}, case
            expected = {"corrected": 1 if rejected else 2, "symbols": 3 if rejected else 7,
                        "failed": int(rejected), "rejected": int(rejected), "decoded": sc.SIZE}
            assert {name: model.counters[name] for name in expected} == expected, case
            assert model.blocks[1][8] == blocks[1][8], case
            assert model.blocks[1][5] == (received if rejected else blocks)[1][5], case


def check_pass_radii():
    blocks = clean_blocks(2, 9)
    generator = random.Random(11)
    received = [sc.copy_block(block) for block in blocks]
    counts = {5: 4, 8: 3, 13: 2}
    for row, count in counts.items():
        for column in sorted(generator.sample(range(sc.SIZE), count)):
            received[1][row][column] ^= generator.randrange(1, 256)

    # each release's radii, and the late change's flag, pass by pass
    cases = [(release, {"radii": radii}) for release, radii in sorted(sc.RADII.items())]
    cases.append(("1.1", {"reject_final_four": True}))
    for release, option in cases:
        for pass_number in range(1, 5):
            trace = []
            model = sc.StaircaseModel(trace, **option)
            model.blocks = {0: sc.copy_block(received[0]), 1: sc.copy_block(received[1])}
            model._decode_pair(1, pass_number, 0)
            radius = sc.RADII[release][pass_number - 1]
            case = "release %s %s, pass %d" % (release, option, pass_number)
            statuses = {index: status for _, _, _, index, status, _ in trace}
            expected = {row: sc.REJECTED if count > radius else sc.APPLIED for row, count in counts.items()}
            assert statuses == expected, case
            rejected = sum(1 for count in counts.values() if count > radius)
            assert model.counters["rejected"] == model.counters["failed"] == rejected, case
            for row, count in counts.items():
                assert model.blocks[1][row] == (received if count > radius else blocks)[1][row], case

    for radii in ((4, 3, 4), (4, 3, 4, 5), (0, 4, 4, 4)):
        try:
            sc.StaircaseModel(radii=radii)
        except ValueError:
            continue
        raise AssertionError("radii %s accepted" % (radii,))


CHECKS = (check_encoder, check_decode_exact, check_beyond_capability, check_period_loop, check_alignment,
          check_write_backs, check_final_pass_rejection, check_pass_radii)


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failed += 1
            print("FAIL %s" % check.__name__)
            traceback.print_exc(limit=2)
        else:
            print("PASS %s" % check.__name__)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
