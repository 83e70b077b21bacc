# Reference model tests

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from fps_model import TAGS, Config, Scheduler, Uop, simulate  # noqa: E402

CLASSES = {"fma": 0, "add": 1, "div": 2, "std": 3, "load": 4}


class Program:
    def __init__(self, first_age=0):
        self.groups = []
        self.age = first_age

    def group(self, *lanes):
        words = []
        for lane in lanes:
            if lane is None:
                words.append(None)
                continue
            kind, dest, sources, latency_class, fmt = lane
            source_tags = list(sources) + [0] * (3 - len(sources))
            uop = Uop(operation=CLASSES[kind] << 3, dest=dest or 0, dest_valid=dest is not None,
                      sources=tuple(source_tags), source_valid=tuple(index < len(sources) for index in range(3)),
                      fmt=fmt, latency_class=latency_class, age=self.age)
            words.append(uop.encode())
            self.age = (self.age + 1) % 512
        self.groups.append(words)
        return self

    def bubbles(self, count):
        self.groups += [[]] * count
        return self


def op(kind, dest=None, sources=(), latency_class=0, fmt=0):
    return (kind, dest, sources, latency_class, fmt)


def assert_on_prediction(result):
    late = [(item, item.predicted, item.pick) for item in result.filed() if item.pick != item.predicted]
    assert not late, f"picked off prediction: {late}"


def test_uop_layout():
    uop = Uop(operation=0b010011, fmt=2, rounding=5, dest=0x55, dest_valid=True, sources=(1, 2, 3),
              source_valid=(True, False, True), latency_class=6, age=0x1A5)
    word = uop.encode()
    assert word >> 46 == 0x1A5
    assert word >> 40 & 0x3F == 0b010011
    assert word >> 28 & 0x7F == 0x55
    assert word >> 21 & 0x7F == 1 and word >> 7 & 0x7F == 3
    assert word >> 4 & 0x7 == 0b101
    assert word >> 3 & 1 == 1 and word & 7 == 6
    assert Uop.decode(word) == uop
    assert uop.kind == "div"


def test_independent_op():
    # Accepted in 0, D1 in 1, D3 in 3, so predicted and picked in 3 + 5, on iss_ two cycles later
    result = simulate(Program().group(op("fma", 10)).groups)
    single = result.op(0, 0)
    assert (single.accept, single.predicted, single.pick, single.issue) == (0, 8, 8, 10)
    assert single.port == 0


def test_in_group_chain():
    # Latency 4 along the chain: 8, 12, 16, and lane 3 takes the later of lanes 0 and 2
    program = Program().group(op("fma", 10), op("add", 11, (10,)), op("fma", 12, (11,)),
                              op("add", 13, (10, 12)))
    result = simulate(program.groups)
    assert [result.op(0, lane).predicted for lane in range(4)] == [8, 12, 16, 20]
    assert_on_prediction(result)


def test_r1_consumers_in_next_groups():
    # C1 matches P in D3, C2b matches P in D4, C2 and C3 match their producers in D3
    program = Program()
    program.group(op("fma", 10))
    program.group(op("add", 11, (10,)))
    program.group(op("fma", 12, (11,)), op("fma", 13, (10,)))
    program.group(op("add", 14, (12,)))
    result = simulate(program.groups)
    predicted = [result.op(0, 0).predicted, result.op(1, 0).predicted, result.op(2, 0).predicted,
                 result.op(2, 1).predicted, result.op(3, 0).predicted]
    assert predicted == [8, 12, 16, 12, 20]
    assert_on_prediction(result)


def test_r2_writeback_in_p3_cycle():
    # Y is picked in 8 and its tag returns in 12. C waits for Z (ready in 13), so C is
    # in P2 in 11 and in P3 in 12, and only the P3 compare sees Y's tag
    program = Program().group(op("add", 20), op("fma", 21, (), 2), op("fma", 22, (20, 21)))
    result = simulate(program.groups)
    consumer = result.op(0, 2)
    assert consumer.predicted == 13
    assert consumer.picks == [13]


def test_r2_load_wakeup_in_p3_cycle():
    # The load is predicted ready in 7 and the scripted wakeup comes in 7, while the
    # consumer is in P3
    program = Program().group(op("load", 20), op("fma", 21, (20,)))
    result = simulate(program.groups, lsu={(0, 0): [(4, 0, False)]})
    assert result.op(0, 1).picks == [8]


def test_r4_long_latency_consumer():
    # Latency class 6 is 16 cycles: P is ready in 24, and a consumer filed in 8 waits for it
    program = Program().group(op("add", 10, (), 6)).bubbles(4).group(op("fma", 11, (10,)))
    result = simulate(program.groups)
    assert result.op(0, 0).predicted == 8
    assert result.op(5, 0).predicted == 24
    assert_on_prediction(result)


@pytest.mark.parametrize("delay", [0, 1], ids=["release0", "release1"])
def test_r4_generated_vectors(delay):
    # The committed vectors must still match the model, and be uncontended under
    # either release cycle
    config = Config(release_delay=delay)
    lines = [line for line in (ROOT / "tests" / "cases" / "predict" / "predict_ops.hex").read_text().splitlines()
             if not line.startswith("//")]
    expect = [int(line, 16) for line in (ROOT / "tests" / "cases" / "predict" / "predict_expect.hex").read_text().splitlines()
              if not line.startswith("//")]
    assert len(lines) % 4 == 0 and len(lines) // 4 < 200
    groups = []
    for start in range(0, len(lines), 4):
        values = [int(line, 16) for line in lines[start:start + 4]]
        groups.append([value & ((1 << 55) - 1) if value >> 55 else None for value in values])
    result = simulate(groups, config)
    assert [item.issue - item.accept for item in result.filed()] == expect
    assert_on_prediction(result)


def test_r5_divides():
    # Format 2 divides take 8 cycles, so they go out 8, 16, 24, then 32 and 40 from one group
    program = Program()
    program.group(op("div", 10, (), 0, 2), op("fma", 11))
    program.group(op("div", 12, (), 0, 2), op("fma", 13), op("add", 14))
    program.group(op("div", 15, (10,), 0, 2), op("fma", 16))
    program.group(op("fma", 17, (12,)))
    program.group(op("div", 18, (), 0, 2), op("div", 19, (), 0, 2))
    result = simulate(program.groups)
    divides = [result.op(0, 0), result.op(1, 0), result.op(2, 0), result.op(4, 0), result.op(4, 1)]
    assert [item.predicted for item in divides] == [8, 16, 24, 32, 40]
    others = [result.op(0, 1), result.op(1, 1), result.op(1, 2), result.op(2, 1), result.op(3, 0)]
    assert [item.predicted for item in others] == [8, 9, 9, 10, 24]
    assert_on_prediction(result)


def test_calendar_and_issue_stage_slot():
    # A (6 cycles) returns in 14. B (5 cycles) would return in 14 too when picked in 9,
    # while A is in I, so B waits to 10. C (3 cycles) loses port 2 to B in 10, and in 11
    # and 12 its slots (14 and 15) belong to A and B, so it goes in 13
    program = Program()
    program.group(op("add", 10, (), 3))
    program.group(op("add", 11, (), 2))
    program.group(op("add", 12, (), 7))
    result = simulate(program.groups)
    assert [result.op(group, 0).predicted for group in range(3)] == [8, 9, 10]
    assert [result.op(group, 0).pick for group in range(3)] == [8, 10, 13]


def test_oldest_first_across_age_wrap():
    # Three adds on port 2 with ages 510, 511 and 0 go out in age order
    program = Program(first_age=510).group(op("add", 10), op("add", 11), op("add", 12))
    result = simulate(program.groups)
    assert [result.op(0, lane).pick for lane in range(3)] == [8, 9, 10]


def test_load_hit_mark_ages_out():
    # With a hit latency of 10 the wakeup comes in 12, and the consumer is picked in 13
    program = Program().group(op("load", 20), op("fma", 21, (20,)))
    result = simulate(program.groups, Config(load_hit=10))
    consumer = result.op(0, 1)
    assert (consumer.predicted, consumer.picks, consumer.refiles) == (13, [13], 0)


def test_load_miss_refiles():
    # Wakeup in 12, cancel in 14. A1 is in I and refiles at 14 + 20. A2 is picked in 14
    # with the cancel flag and refiles from I in 15. A3 becomes refile-pending in 14
    # and takes a refile port in 15. The wakeup comes again in 33
    program = Program().group(op("load", 20), op("add", 21, (20,)), op("add", 22, (20,)),
                              op("add", 23, (20,)))
    program.bubbles(12).group(op("fma", 30, (21,)))
    result = simulate(program.groups, Config(load_hit=10), lsu={(0, 0): "miss"})
    assert result.op(0, 1).picks == [13, 34]
    assert result.op(0, 2).picks == [14, 35]
    assert result.op(0, 3).picks == [36]
    assert [result.op(0, lane).refiles for lane in (1, 2, 3)] == [1, 1, 1]
    assert result.counters["cancelled"] == 3

    # A1's destination was written at 34 + 4 by its refile, before this consumer's D2
    late = result.op(13, 0)
    assert (late.predicted, late.pick) == (38, 38)


def test_cancelled_divide_frees_divider():
    # D1 is predicted for 8, but its load wakes late, in 12, and is cancelled in 14 while
    # D1 is in I. D2 was predicted for 16 behind D1 and finds the divider free in 16,
    # where it would otherwise wait for 13 + 8. D1 comes back to the window before the load
    # wakes again in 43, so it is refiled a second time
    program = Program().group(op("load", 20), op("div", 21, (20,), 0, 2))
    program.group(op("div", 22, (), 0, 2))
    result = simulate(program.groups, lsu={(0, 0): [(9, 0, True), (40, 0, False)]})
    assert result.op(0, 1).picks[0] == 13
    assert result.op(0, 1).refiles == 2
    assert (result.op(1, 0).predicted, result.op(1, 0).picks) == (16, [16])


def test_missed_load_consumers_leave_window():
    # The load wakes in 6 and is cancelled in 8, which marks 40 late. Twelve consumers accepted in 4 to 6 come due
    # in 9 to 11 on the hit prediction and reach the window in 12 to 14 marked late. Each is refiled parked after
    # its first cycle there, so the window is full for one cycle rather than until the load wakes again in 27.
    # An LSU wakeup is reported two cycles later, in 29, and every consumer is due from 30, so the first are picked
    # in 33
    program = Program().group(op("load", 40)).bubbles(3)
    for first in (50, 54, 58):
        program.group(*[op("add" if lane % 2 else "fma", first + lane, (40,)) for lane in range(4)])
    result = simulate(program.groups, Config(window_depth=12), lsu={(0, 0): "miss"})
    consumers = result.filed()
    print(f"consumers picked in {[item.picks[0] for item in consumers]}, {result.counters['refiled']} refiled, "
          f"window full for {result.counters['window_full_cycles']} cycles")
    assert [(item.refiles, item.parks) for item in consumers] == [(1, 1)] * 12
    assert [item.picks[0] for item in consumers] == [33, 33, 33, 34, 34, 35, 34, 36, 35, 37, 35, 38]
    assert (result.counters["refiled"], result.counters["cancelled"]) == (12, 0)
    assert result.counters["window_full_cycles"] == 1


def test_missed_load_consumers_in_p2_and_p3():
    # The cancel in 8 finds the consumer accepted in 1 in P3 and the one accepted in 2 in P2. Both reach the
    # window marked late, in 9 and 10, and are refiled parked in 11 and 12. The load wakes again in 27, which
    # is reported in 29 and makes both due in 30, in banks 0 and 1, so both are picked in 33
    program = Program().group(op("load", 40)).group(op("fma", 50, (40,))).group(op("add", 51, (40,)))
    result = simulate(program.groups, lsu={(0, 0): "miss"})
    in_p3, in_p2 = result.op(1, 0), result.op(2, 0)
    print(f"P3 consumer picked in {in_p3.picks}, P2 consumer in {in_p2.picks}")
    assert (in_p3.picks, in_p2.picks) == ([33], [33])
    assert (in_p3.refiles, in_p2.refiles) == (1, 1)
    assert (in_p3.parks, in_p2.parks) == (1, 1)
    assert (result.counters["refiled"], result.counters["cancelled"]) == (2, 0)


def late_load_program(consumers, *groups):
    program = Program().group(op("load", 40))
    dest = 50
    while consumers > 0:
        lanes = [op("add" if lane % 2 else "fma", dest + lane, (40,)) for lane in range(min(4, consumers))]
        program.group(*lanes)
        dest += len(lanes)
        consumers -= len(lanes)
    for group in groups:
        program.group(*group)
    return program


def test_late_load_consumers_parked_on_hold():
    # The load is woken once, in 43, without a cancel. Groups 1 to 3 fill the twelve slots by 11, and group 4 holds
    # P3 in 11 to 13. From 12 the waiting consumers are stale and parked, four a cycle in 13 to 15, and group 4
    # takes the freed slots. It keeps them, because P3 no longer holds, and is picked after the wakeup in 44. The
    # wakeup is reported in 45, so the parked consumers are due from 46 and picked from 49
    result = simulate(late_load_program(16).groups, Config(window_depth=12), lsu={(0, 0): [(40, 0, False)]})
    parked, kept = result.filed()[:12], result.filed()[12:]
    print(f"parked consumers picked in {[item.picks for item in parked]}, "
          f"the others in {[item.picks for item in kept]}")
    assert [item.picks for item in parked] == [[49], [49], [49], [50], [50], [51], [50], [52], [51], [53], [51],
                                               [54]]
    assert [(item.picks, item.parks) for item in kept] == [([44], 0), ([44], 0), ([44], 0), ([45], 0)]
    assert [(item.refiles, item.parks) for item in parked] == [(1, 1)] * 12
    assert result.counters["escapes"] == 0


def test_cancelled_consumer_parked_until_data():
    # C is picked in 8 on the hit wakeup of 6, and the cancel in 8 refiles it from I at 9 + 20, without a park.
    # The data comes in 43, so C finds its source late when it is back in the window in 29, and is refiled parked
    # in 31. The data's wakeup brings it back, and it is picked in 49 rather than on another refile stamp
    program = Program().group(op("load", 40), op("fma", 50, (40,)))
    result = simulate(program.groups, lsu={(0, 0): [(3, 0, True), (40, 0, False)]})
    consumer = result.op(0, 1)
    print(f"C picked in {consumer.picks}, refiled {consumer.refiles} times, parked {consumer.parks} times")
    assert consumer.picks == [8, 49]
    assert (consumer.refiles, consumer.parks) == (2, 1)
    assert (result.counters["cancelled"], result.counters["parked"]) == (1, 1)


@pytest.mark.parametrize("wake, picks", [
    (13, [19, 19, 19, 20, 20, 21, 20, 22, 21, 23, 21, 24]),
    (14, [20, 20, 20, 21, 21, 22, 21, 23, 22, 24, 22, 25]),
    (15, [21, 21, 21, 22, 22, 23, 22, 24, 23, 25, 23, 26]),
], ids=["choice_and_before", "landing_and_choice", "after_and_choice"])
def test_wakeup_racing_the_park(wake, picks):
    # As in test_late_load_consumers_parked_on_hold the twelve consumers are stale in 12 and are chosen for
    # refile four a cycle in 13 to 15, each batch landing in its bank one cycle after the choice. A wakeup in 13
    # comes in the first choice cycle, and the later batches name no register. A wakeup in 14 comes as the first
    # batch lands and in the second choice cycle, and one in 15 after the first landing and in the last choice
    # cycle. Every batch must come back, and one that lands as the parked entries are woken stays parked
    result = simulate(late_load_program(16).groups, Config(window_depth=12), lsu={(0, 0): [(wake - 3, 0, False)]})
    parked = result.filed()[:12]
    print(f"wakeup in {wake}: parked consumers picked in {[item.picks for item in parked]}")
    assert [item.picks[0] for item in parked] == picks
    assert all(len(item.picks) == 1 for item in result.filed())
    assert [item.parks for item in parked] == [1] * 12


def test_landing_refile_stays_parked():
    # As in test_wakeup_racing_the_park with the wakeup in 14, but group 3 reads a second load, woken in 43. The
    # wakeup of 40 is reported in 16 and wakes the parked entries then, as the third batch lands, so it stays parked.
    # The third batch waits for 41 and comes back only after its wakeup
    program = Program().group(op("load", 40), op("load", 41))
    dest = 50
    for source in (40, 40, 41, 40):
        program.group(*[op("add" if lane % 2 else "fma", dest + lane, (source,)) for lane in range(4)])
        dest += 4
    lsu = {(0, 0): [(11, 0, False)], (0, 1): [(40, 1, False)]}
    result = simulate(program.groups, Config(window_depth=12), lsu=lsu)
    second = [result.op(3, lane) for lane in range(4)]
    print(f"consumers of 41 picked in {[item.picks for item in second]}")
    assert [item.picks for item in second] == [[49], [49], [49], [50]]
    assert [result.op(group, 0).picks for group in (1, 2, 4)] == [[20], [21], [15]]
    assert [item.parks for item in result.filed()] == [1] * 12 + [0] * 4


def test_cancel_hit_on_stale_entry_is_not_parked():
    # The cancel of 41 in 8 finds E in P3 and marks it late. 40 is woken in 8 and cancelled in 10, which hits E in
    # its second cycle in the window, when it is stale as well. E is refiled at 11 + 20 without a park. 40's data
    # comes in 25 and 41's only in 43, so E is stale again after its return in 31 and is parked then. It is
    # picked in 49, after the wakeup of 41
    program = Program().group(op("load", 41), op("load", 40)).group(op("fma", 50, (40, 41)))
    lsu = {(0, 0): [(3, 0, True), (40, 0, False)], (0, 1): [(5, 1, True), (22, 1, False)]}
    result = simulate(program.groups, lsu=lsu)
    consumer = result.op(1, 0)
    print(f"E picked in {consumer.picks}, refiled {consumer.refiles} times, parked {consumer.parks} times")
    assert (consumer.picks, consumer.refiles, consumer.parks) == ([49], 2, 1)
    assert (result.counters["cancelled"], result.counters["parked"]) == (1, 1)


def test_right_prediction_never_parked():
    # Eleven consumers of a load woken in 43 fill the window but for one slot. C, X and Y are predicted for 12
    # and reach P3 in 11, where C takes the last slot and X and Y hold. C's load is woken on the hit prediction
    # in 10, while C is in P2 with its load bit set, so C is ready in its first cycle in the window, 12, in which
    # P3's hold stales the consumers of 40, and is picked on its prediction. X takes C's slot in 13, and Y one of
    # the slots freed by the parked refiles in 14
    program = late_load_program(11, (op("load", 41), op("fma", 70, (41,)), op("add", 71), op("fma", 72)))
    result = simulate(program.groups, Config(window_depth=12), lsu={(0, 0): [(40, 0, False)]})
    consumer, first, second = result.op(4, 1), result.op(4, 2), result.op(4, 3)
    print(f"C picked in {consumer.picks}, X in {first.picks}, Y in {second.picks}, "
          f"{result.counters['parked']} parked")
    assert (consumer.predicted, consumer.picks, consumer.parks) == (12, [12], 0)
    assert [(item.picks, item.parks) for item in (first, second)] == [([14], 0), ([15], 0)]
    assert [item.parks for item in result.filed()[:11]] == [1] * 11


def test_consumer_of_refiled_op_is_refiled():
    # A1 and A2 take port 2 in 8 and 9, so X still waits in the window when the cancel in 8 hits it. X is refiled
    # in 9 and its destination is announced in 10, while Y, which reads it, is in P2. Y reaches the window in 12
    # marked late and is refiled parked in 14. X is picked in 29 and writes back in 33, which makes Y due in 35
    program = Program().group(op("load", 40), op("add", 41), op("add", 42), op("add", 43, (40,)))
    program.group(op("fma", 50, (43,)))
    result = simulate(program.groups, lsu={(0, 0): "miss"})
    producer, consumer = result.op(0, 3), result.op(1, 0)
    print(f"X picked in {producer.picks}, Y in {consumer.picks}")
    assert (producer.picks, producer.refiles) == ([29], 1)
    assert (producer.parks, consumer.parks) == (0, 1)
    assert (consumer.picks, consumer.refiles) == ([38], 1)
    assert (result.counters["refiled"], result.counters["cancelled"]) == (2, 1)


def test_table_predicted_consumers_are_kept():
    # Both loads wake in 6 and are cancelled in 8, so the table holds 28 for both. The first wakes again in 27,
    # the second in 29. A comes due on the hit prediction and is refiled. Z1 and Z2, accepted in 12, read 28,
    # take the late mark in P2 in 26 and reach the window in 28. Z1's load woke while Z1 was in P3, so Z1 is
    # picked in 28. Z2 reaches the window one cycle before its load's wakeup, which its first cycle there allows
    # for, and is picked in 30
    program = Program().group(op("load", 40), op("load", 41)).bubbles(3).group(op("fma", 50, (40,)))
    program.bubbles(7).group(op("fma", 51, (40,)), op("add", 52, (41,)))
    lsu = {(0, 0): [(3, 0, True), (24, 0, False)], (0, 1): [(3, 1, True), (26, 1, False)]}
    result = simulate(program.groups, lsu=lsu)
    early, first, second = result.op(4, 0), result.op(12, 0), result.op(12, 1)
    print(f"A picked in {early.picks}, Z1 in {first.picks}, Z2 in {second.picks}")
    assert early.refiles == 1
    assert (first.predicted, first.picks, first.refiles) == (28, [28], 0)
    assert (second.predicted, second.picks, second.refiles) == (28, [30], 0)
    assert result.counters["refiled"] == 1


def test_reallocation_clears_late_mark():
    # X is hit in the window in 8 and refiled in 9, and its announcement in 10 marks 43 late. The flush raised in
    # 11 drops X in 12, and rename gives 43 to P, which comes fourth on port 2 and is picked in 23 rather than 20.
    # C reaches the window in 24 and waits for P without being refiled, because P's dispatch cleared the mark
    program = Program().group(op("load", 40), op("add", 41), op("add", 42), op("add", 43, (40,))).bubbles(11)
    program.age = 3
    program.group(op("add", 60), op("add", 61), op("add", 62), op("add", 43))
    program.group(op("fma", 52, (43,)))
    result = simulate(program.groups, lsu={(0, 0): "miss"}, flushes={11: 2})
    dropped, producer, consumer = result.op(0, 3), result.op(12, 3), result.op(13, 0)
    print(f"X dropped in {dropped.flushed}, P picked in {producer.picks}, C in {consumer.picks}")
    assert dropped.flushed == 12 and dropped.refiles == 1
    assert producer.picks == [23]
    assert (consumer.predicted, consumer.picks, consumer.refiles) == (24, [27], 0)


def r6_program(consumers):
    program = Program().group(op("load", 40), op("fma", 41, (40,)))
    dest = 50
    while consumers > 0:
        lanes = []
        for lane in range(min(4, consumers)):
            lanes.append(op("add" if lane % 2 else "fma", dest, (41,)))
            dest += 1
        program.group(*lanes)
        consumers -= len(lanes)
    return program


def test_r6_missed_load_with_window_full_escape():
    # The consumers of the refiled producer leave the window as stale entries, so the stream drains even with the
    # escape counting only full-window cycles, and no escape is taken
    result = simulate(r6_program(32).groups, Config(window_depth=12, escape_on_hold=False), lsu={(0, 0): "miss"})
    print(f"drained in {result.cycles} cycles with {result.counters['refiled']} refiles")
    assert all(item.issue is not None for item in result.filed())
    assert result.counters["escapes"] == 0


@pytest.mark.parametrize("depth", [12, 16, 24])
def test_r6_missed_load_with_hold_escape(depth):
    # The consumers waiting for the refiled producer are refiled in turn, so they never fill the window at any
    # depth and P3 never holds long enough for an escape
    result = simulate(r6_program(32).groups, Config(window_depth=depth, escape_on_hold=True),
                      lsu={(0, 0): "miss"})
    producer = result.op(0, 1)
    print(f"depth {depth}: at most {result.occupancy['window']} window entries, {result.counters['escapes']} escapes")
    assert producer.refiles == 1
    assert all(item.issue is not None for item in result.filed())
    assert result.occupancy["window"] <= 12
    assert result.counters["escapes"] == 0


def test_stall_allowance():
    # Lane 0 ops wait for a load that wakes in 303. At cycle t the pair holds the t - 5
    # ops accepted from 1 and four more are in D1 to D4, so 64 - (t - 5) - 4 < 6 first
    # holds at 60, and ren_stall is high from 61
    program = Program().group(op("load", 20))
    for index in range(1, 70):
        program.group(op("fma", 100 + index % 20, (20,)))
    result = simulate(program.groups, lsu={(0, 0): [(300, 0, False)]})
    assert result.op(60, 0).accept == 60
    assert result.op(61, 0).accept > 300
    assert result.occupancy["pair"][0] == 60
    assert all(item.issue is not None for item in result.filed())


def stall_program():
    program = Program().group(op("load", 20))
    for index in range(1, 61):
        program.group(op("fma", 100 + index % 20, (20,)))
    return program


def test_stall_cycles_count_offers_only():
    # As in test_stall_allowance, ren_stall is high from 61. The consumers that reached the window while P3 held are
    # parked, and those of groups 49 to 56 stay there. The load wakes in 303, the consumers of groups 49 and 50 are
    # picked in 304 and leave I in 305, so the pair has six free entries in 306 and ren_stall is low from 307.
    # The parked consumers are due from 305, so those of groups 1 and 2 are picked in 308. With nothing more to
    # send, none of the 246 stalled cycles counts
    idle = simulate(stall_program().groups, lsu={(0, 0): [(300, 0, False)]})
    assert idle.occupancy["pair"][0] == 60
    assert [idle.op(group, 0).pick for group in (49, 50, 51)] == [304, 304, 305]
    assert [idle.op(group, 0).pick for group in (1, 2, 3)] == [309, 309, 310]
    assert idle.counters["stall_cycles"] == 0

    # Bubbles in 61 to 63 offer nothing, and group 64 waits from 64 to 306 and transfers in 307
    program = stall_program().bubbles(3).group(op("fma", 40)).group(op("add", 41))
    busy = simulate(program.groups, lsu={(0, 0): [(300, 0, False)]})
    assert (busy.op(64, 0).accept, busy.op(65, 0).accept) == (307, 308)
    assert busy.counters["stall_cycles"] == 307 - 64


def test_flush_drops_younger_ops():
    # flush_valid in 9 with age 1 acts in 10. Age 0 is on iss_ in 10. Age 2 is in I in 10,
    # age 3 in the window, age 4 in P3, age 5 in P2, age 6 in P1, age 7 in D4, age 8 in D3
    # and age 9 in D2. Ages 2 and 3 are reused by the ops sent from cycle 10 on
    program = Program()
    program.group(op("fma", 10))
    program.group(op("add", 11, (10,)), op("fma", 12))
    for index in range(7):
        program.group(op("fma", 13 + index))
    program.bubbles(1)
    program.age = 2
    program.group(op("fma", 30, (11,)), op("add", 31))
    result = simulate(program.groups, flushes={9: 1})
    kept = [result.op(0, 0), result.op(1, 0), result.op(10, 0), result.op(10, 1)]
    assert all(item.issue is not None and item.flushed is None for item in kept)
    dropped = [result.op(1, 1)] + [result.op(group, 0) for group in range(2, 9)]
    assert all(item.flushed == 10 and item.issue is None for item in dropped)
    assert result.op(1, 1).picks == [9]
    assert result.counters["flushed"] == 8


def test_flush_drops_group_accepted_in_flush_cycle():
    # The group accepted in the flush cycle is in D1 when the flush acts
    program = Program().group(op("fma", 10)).bubbles(4).group(op("fma", 11), op("fma", 12))
    result = simulate(program.groups, flushes={5: 1})
    assert result.op(5, 0).accept == 5
    assert result.op(5, 0).issue is not None
    assert result.op(5, 1).flushed == 6


def chain_picks(chains, spacing, depth, window=(1000, 4000)):
    # Rename offers a group of one FMA per chain whenever ren_stall is low, the spacing has passed and every
    # lane has a free register. A register is freed once the next op of its chain, its only reader, has issued
    config = Config(class_latency=(4,) * 8, window_depth=depth)
    scheduler = Scheduler([], config)
    free = list(range(TAGS))
    readers = []
    last = [None] * chains
    age = 0
    next_offer = 0
    while scheduler.now < window[1]:
        now = scheduler.now

        # Free the registers whose reader has issued
        issued = [(tag, reader) for tag, reader in readers if reader.issue is not None and reader.issue <= now]
        for tag, reader in issued:
            free.append(tag)
            readers.remove((tag, reader))

        # Offer the next op of each chain
        if now >= next_offer and not scheduler.stall and len(free) >= chains:
            words = []
            for chain in range(chains):
                dest = free.pop(0)
                sources = () if last[chain] is None else (last[chain].uop.dest,)
                words.append(Uop(operation=CLASSES["fma"] << 3, dest=dest, dest_valid=True,
                                 sources=sources + (0,) * (3 - len(sources)),
                                 source_valid=tuple(index < len(sources) for index in range(3)),
                                 age=age).encode())
                age = (age + 1) % 512
            row = scheduler.add_group(words)
            for chain, item in enumerate(row[:chains]):
                if last[chain] is not None:
                    readers.append((last[chain].uop.dest, item))
                last[chain] = item
            next_offer = now + spacing

        scheduler.step()

    picks = sum(window[0] <= pick < window[1] for item in scheduler.ops for pick in item.picks)
    print(f"{chains} chains, a group every {spacing} cycles, depth {depth}: {picks} picks in cycles "
          f"{window[0]} to {window[1]}, {scheduler.counters['escapes']} escapes, "
          f"{scheduler.counters['refiled']} refiles, {scheduler.counters['stall_cycles']} stalled offers")
    return picks


@pytest.mark.parametrize("chains, spacing, least", [(1, 1, 675), (4, 3, 2700)], ids=["one_chain", "four_chains"])
def test_dependent_chains_run_at_dataflow_rate(chains, spacing, least):
    # Latency 4 everywhere, so the chains allow 750 picks in 3,000 cycles for one chain and 3,000 for four.
    # Rename runs ahead of both, and the rate must not depend on the window depth
    picks = {depth: chain_picks(chains, spacing, depth) for depth in (12, 24)}
    assert all(count >= least for count in picks.values()), picks
    assert abs(picks[12] - picks[24]) <= 0.1 * max(picks.values()), picks


def test_p3_lane_after_flush_takes_freed_slot():
    # Sixteen consumers of two loads fill the window. A and D reach P3 in 19 and hold. The second load wakes
    # in 18, so E is picked in 19 and one slot is free from 20, when the flush of 19 drops D. A takes that slot
    # at the end of 20 while D still counts, and is picked in 21. The consumers of the first load are stale only
    # from 20, after P3's first hold, so their slots are not free before 22
    program = Program().group(op("load", 40), op("load", 41))
    for first in range(0, 16, 4):
        lanes = []
        for index in range(first, first + 4):
            source = 41 if index == 15 else 40
            lanes.append(op("std", None, (source,)) if index % 2 else op("add", 50 + index, (source,)))
        program.group(*lanes)
    program.bubbles(7)
    flush_age = program.age
    program.group(None, op("fma", 70), op("fma", 71))
    result = simulate(program.groups, lsu={(0, 0): [(300, 0, False)], (0, 1): [(15, 1, False)]},
                      flushes={19: flush_age})
    first, dropped, waiting = result.op(12, 1), result.op(12, 2), result.op(4, 3)
    print(f"E picked in {waiting.picks}, D dropped in {dropped.flushed}, A picked in {first.picks}")
    assert result.occupancy["window"] == 16
    assert waiting.picks == [19]
    assert dropped.flushed == 20 and not dropped.picks
    assert first.picks == [21]
    assert result.counters["escapes"] == 0
    assert result.counters["parked"] == 15


def test_third_fma_moves_to_free_port():
    # A is ready in 24, and F1 and F2 of its group are predicted for 24. F3 in the next group finds both FMA ports
    # of 24 taken in the calendar and moves to 25, where it is picked
    program = Program().group(op("add", 10, (), 6), op("fma", 11, (10,)), op("fma", 12, (10,)))
    program.group(op("fma", 13, (10,)))
    result = simulate(program.groups)
    fmas = [result.op(0, 1), result.op(0, 2), result.op(1, 0)]
    print(f"FMAs predicted for {[item.predicted for item in fmas]}, picked in {[item.picks for item in fmas]}")
    assert [(item.predicted, item.dest_ready) for item in fmas] == [(24, 28), (24, 28), (25, 29)]
    assert result.op(1, 0).move == 1
    assert_on_prediction(result)


def test_fma_moves_for_writeback_slot():
    # The FMAs of 8 (5 cycles) and 9 (4 cycles) both write back in 13. The one of 10 (3 cycles) would too, so it
    # moves to 11 although an FMA port is free in 10
    program = Program().group(op("fma", 10, (), 2)).group(op("fma", 11, (), 0)).group(op("fma", 12, (), 7))
    result = simulate(program.groups)
    fmas = [result.op(group, 0) for group in range(3)]
    print(f"FMAs predicted for {[item.predicted for item in fmas]}, ready in {[item.dest_ready for item in fmas]}")
    assert [item.predicted for item in fmas] == [8, 9, 11]
    assert [item.dest_ready for item in fmas] == [13, 13, 14]
    assert_on_prediction(result)


def test_fma_ready_past_move_limit_stays():
    # The chain of group 0 makes 13 ready in 61, and the two FMAs of group 1 take both ports of 61. In group 2,
    # with now 5 in D3, the 4-cycle FMA is ready in 65, 60 cycles ahead, and moves to 62. The 5-cycle FMA is ready
    # in 66, 61 cycles ahead, and keeps 61
    program = Program().group(op("add", 10, (), 6), op("add", 11, (10,), 6), op("add", 12, (11,), 6),
                              op("add", 13, (12,), 2))
    program.group(op("fma", 14, (13,)), op("fma", 15, (13,)))
    program.group(op("fma", 16, (13,), 1), op("fma", 17, (13,), 2))
    result = simulate(program.groups)
    moved, kept = result.op(2, 0), result.op(2, 1)
    print(f"4-cycle FMA predicted for {moved.predicted}, 5-cycle FMA for {kept.predicted}")
    assert result.op(0, 3).dest_ready == 61
    assert (moved.predicted, moved.dest_ready) == (62, 66)
    assert (kept.predicted, kept.dest_ready) == (61, 66)
    assert all(item.issue is not None for item in result.filed())


def test_fmas_of_one_group_do_not_see_each_other():
    # F1 takes one port of 24. The three FMAs of group 1 each find one port taken and keep 24, because none sees
    # the others. The calendar then counts 24 as full, and the FMA of group 2 moves to 25
    program = Program().group(op("add", 10, (), 6), op("fma", 11, (10,)))
    program.group(op("fma", 12, (10,)), op("fma", 13, (10,)), op("fma", 14, (10,)))
    program.group(op("fma", 15, (10,)))
    result = simulate(program.groups)
    print(f"group 1 predicted for {[result.op(1, lane).predicted for lane in range(3)]}, "
          f"group 2 for {result.op(2, 0).predicted}")
    assert [result.op(1, lane).predicted for lane in range(3)] == [24, 24, 24]
    assert (result.op(2, 0).predicted, result.op(2, 0).dest_ready) == (25, 29)


def test_consumers_of_moved_fma():
    # F3 moves from 24 to 25 in D4 in 5, so it is ready in 29. C1 in its group and C2 in D3 in 5 take the cycle
    # before the move, 28, and wait for F3's writeback. C3, in D2 in 5, takes the moved cycle like the table. The
    # three adds share port 2 and go out oldest first from 29
    program = Program().group(op("add", 10, (), 6), op("fma", 11, (10,)), op("fma", 12, (10,)))
    program.group(op("fma", 13, (10,)), op("add", 14, (13,)))
    program.group(op("add", 15, (13,)))
    program.group(op("add", 16, (13,)))
    result = simulate(program.groups)
    producer = result.op(1, 0)
    consumers = [result.op(1, 1), result.op(2, 0), result.op(3, 0)]
    print(f"F3 ready in {producer.dest_ready}, consumers predicted for {[item.predicted for item in consumers]}, "
          f"picked in {[item.picks for item in consumers]}")
    assert (producer.predicted, producer.dest_ready) == (25, 29)
    assert [item.predicted for item in consumers] == [28, 28, 29]
    assert [item.picks for item in consumers] == [[29], [30], [31]]


def test_flushed_fma_in_d4_not_counted():
    # F1 takes one port of 24. The flush of 3 drops both FMAs of group 1 in D4 in 4, before they are counted. G1,
    # sent with the reused ages, finds one port left and keeps 24, and G2 finds 24 full and moves to 25
    program = Program().group(op("add", 10, (), 6), op("fma", 11, (10,)))
    program.group(op("fma", 12, (10,)), op("fma", 13, (10,))).bubbles(3)
    program.age = 2
    program.group(op("fma", 14, (10,))).group(op("fma", 15, (10,)))
    result = simulate(program.groups, flushes={3: 1})
    dropped = [result.op(1, 0), result.op(1, 1)]
    kept = [result.op(5, 0), result.op(6, 0)]
    print(f"group 1 dropped in {[item.flushed for item in dropped]}, G1 and G2 predicted for "
          f"{[item.predicted for item in kept]}")
    assert all(item.flushed == 4 and item.bank is None for item in dropped)
    assert [item.predicted for item in kept] == [24, 25]
    assert_on_prediction(result)
