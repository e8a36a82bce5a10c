#!/usr/bin/env python3
import filecmp
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
from vtp_boundary import (BoundaryEvent, boundary_event, corrected_mass_bound,
                          lattice, output_words)
from vtp_event import (DEFAULT_CUTS, KinematicTerms, Vertex, decode_candidate,
                       decode_decision, grow_offset, intake, keep_tracks,
                       ring_reset_value, search, pair_vertex, track_word)
from vtp_sim import (CAPTURE, LATENCY, SCHEDULE, SHIFT, RingOp, Sim, Stimulus,
                     clk_time, ring_after)
from vtp_tracks import cluster_words, common_vertex_words

import random


def words_through(point, slopes, w=255):
    x, y, z = point
    return [track_word(round(x - tx * z / 4096), round(y - ty * z / 4096), tx, ty,
                       2000, w, 0x01, 4) for tx, ty in slopes]


def test_intake_arithmetic():
    t = intake(track_word(100, 0, 0, 0, 4096, 255, 1, 0))
    assert (t.pz, t.px, t.py, t.e) == (1024, 0, 0, 1024)
    assert t.s2 == (10000 * 255) >> 16 and t.sig == t.s2 >> 4
    t = intake(track_word(-300, 400, -2048, 2047, -1, 200, 1, 0))
    assert t.pz == 65535 - ((65535 * ((2048 * 2048 + 2047 * 2047) >> 8)) >> 17)
    assert t.px == (t.pz * -2048) >> 12 and t.px < 0
    assert t.e == min(65535, 65535 + 0)
    t = intake(track_word(0, 0, 0, 0, -32768, 0, 0, 0))
    assert t.pz == 4194304 // 32768 and t.s2 == 0


def test_pair_hand_example():
    a = intake(track_word(0, 0, 0, 0, 2000, 255, 1, 0))
    t = intake(track_word(-100, 0, 100, 0, 2000, 255, 1, 0))
    v = pair_vertex(a, t, 0, 1, DEFAULT_CUTS)
    # exact quotient 4096; den 10000 rounds to 156 x 2^6 and 65536 / 156 = 420
    assert v is not None and v.zv == (10000 * 420) >> 10 == 4101 and v.xv == 0
    assert pair_vertex(a, intake(track_word(50, 0, 0, 0, 2000, 255, 1, 0)), 0, 1, DEFAULT_CUTS) is None


def test_every_pair_of_four_is_kept():
    words = words_through((0, 0, 3000), [(100, 0), (-100, 20), (0, 150), (60, -90)])
    result = search(words, DEFAULT_CUTS)
    assert len(result.kept) == 4
    assert sorted(v.ranks[:2] for v in result.pairs) == [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    assert sorted(v.ranks[:3] for v in result.triplets) == [(0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3)]
    assert [v.ranks for v in result.quads] == [(0, 1, 2, 3)]


def test_ties_order_by_ranks():
    rng = random.Random(5)
    words = common_vertex_words(rng, 32, (1500.0, 1500.0, 4000.0))
    result = search(words, DEFAULT_CUTS)
    assert len(result.kept) == 32 and all(t.sig == 255 for t in result.kept)
    assert [v.ranks[:2] for v in result.pairs] == [(0, j) for j in range(1, 17)]
    assert [v.ranks[:3] for v in result.triplets] == [(0, 1, j) for j in range(2, 10)]
    assert [v.ranks for v in result.quads] == [(0, 1, 2, j) for j in range(3, 11)]


def test_clusters_tie_on_the_third_rank():
    words = cluster_words(random.Random(8), [4, 3, 3, 5])
    result = search(words, gen_cases.WIDE_CUTS)
    assert len(result.kept) == 15 and all(t.sig == 255 for t in result.kept)
    assert result.all_pairs == 6 + 3 + 3 + 10
    assert [v.ranks[:3] for v in result.triplets][4:] == [(4, 5, 6), (7, 8, 9), (10, 11, 12), (10, 11, 13)]
    assert [v.ranks for v in result.quads] == [(0, 1, 2, 3), (10, 11, 12, 13), (10, 11, 12, 14), (10, 11, 13, 14)]
    assert len({v.score for v in result.quads}) == 1 and all(v.passed for v in result.quads)


def test_kept_list_ties_keep_the_earlier_track():
    words = [track_word(200, 0, 10 * i, 0, 2000, 100, 1, 0) for i in range(40)]
    kept = keep_tracks(words, DEFAULT_CUTS)
    assert len(kept) == 32 and [t.tx for t in kept] == [10 * i for i in range(32)]


def stimulus(ends, length=48, last=None):
    stim = Stimulus(last_edge=0)
    stim.rst = [(1, 0), (41, 1)]
    stim.ring_rst = [(1000, 0), (300000, 1)]
    for number, end in enumerate(ends):
        for edge in range(end - length + 1, end + 1):
            stim.words[edge] = (int(edge == end - length + 1), int(edge == end), number, 0)
    stim.last_edge = last or max(ends) + LATENCY + 10
    return stim


def outcomes(sim):
    return [ev.outcome for ev in sim.all_events]


def test_queue_at_192_and_191():
    sim = Sim(stimulus([100 + 192 * i for i in range(12)], 8)).run()
    assert not sim.errors and "lost" not in outcomes(sim)
    for ev in sim.all_events:
        assert sim.dec[ev.end + LATENCY][0] == 1
    sim = Sim(stimulus([100 + 191 * i for i in range(12)], 8)).run()
    assert outcomes(sim).count("lost") == 1 and outcomes(sim)[8] == "lost"
    tenth = sim.all_events[9]
    assert decode_decision(sim.dec[tenth.end + LATENCY][1])["lost_before"] == 1


def test_overrun_at_one_cycle_less():
    sim = Sim(stimulus([100, 100 + SCHEDULE, 100 + 2 * SCHEDULE - 1, 100 + 3 * SCHEDULE])).run()
    assert outcomes(sim) == ["accepted", "accepted", "overrun", "accepted"]


def test_malformed_end_and_truncation():
    stim = stimulus([], last=3000)
    for edge in range(100, 110):
        stim.words[edge] = (int(edge == 100), 0, 7, 0)
    for edge in range(130, 200):
        stim.words[edge] = (int(edge == 130), int(edge == 199), 8, 0)
    sim = Sim(stim).run()
    first, second = sim.all_events
    assert first.outcome == "malformed" and first.end == 109 and first.known == 129
    word = decode_decision(sim.dec[109 + LATENCY][1])
    assert word["malformed"] == 1 and word["words"] == 10 and word["tag"] == 7
    word = decode_decision(sim.dec[199 + LATENCY][1])
    assert word["truncated"] == 1 and word["words"] == 63 and word["accepted"] == 1


def test_late_malformed_is_lost():
    stim = stimulus([], last=8000)
    for first, late in ((100, 1400), (3000, 1401)):
        stim.words[first] = (1, 0, 1, 0)
        stim.words[first + late] = (1, 1, 2, 0)
    sim = Sim(stim).run()
    assert [ev.outcome for ev in sim.all_events] == ["malformed", "accepted", "lost", "accepted"]
    assert sim.dec[100 + LATENCY][0] == 1
    fourth = sim.all_events[3]
    assert decode_decision(sim.dec[fourth.end + LATENCY][1])["lost_before"] == 1


def test_words_before_e_plus_2_are_ignored():
    stim = stimulus([], last=3000)
    stim.words[41] = (1, 1, 1, 0)
    stim.words[42] = (1, 1, 2, 0)
    stim.words[43] = (1, 1, 3, 0)
    sim = Sim(stim).run()
    assert [ev.tag for ev in sim.all_events] == [3]


def test_ring_load_and_read_back():
    stim = stimulus([], last=8 * 600)
    value = DEFAULT_CUTS.to_bits() | (0xABCD << 200)
    for index in range(256):
        stim.ring_ops.append(RingOp(edge=20 + index, mask=SHIFT, data=(value >> index) & 1))
    for index in range(256):
        stim.ring_ops.append(RingOp(edge=300 + index, mask=SHIFT, data=0))
    sim = Sim(stim).run()
    assert not sim.errors
    assert sim.ring == 0
    read = sum(sim.ring_out[300 + index] << index for index in range(256))
    assert read == value
    assert sim.ring_out[20] == ring_reset_value() & 1


def test_capture_counts():
    stim = stimulus([200, 200 + 300, 200 + SCHEDULE + 10], length=8)
    stim.ring_ops.append(RingOp(edge=ring_after(clk_time(1200)), mask=CAPTURE))
    sim = Sim(stim).run()
    assert not sim.errors
    assert sim.captures[0].snapshot == {"events": 3, "accepted": 2, "overrun": 1,
                                        "malformed": 0, "lost": 0}


def test_candidate_words_wait_for_decisions():
    words = words_through((0, 0, 3000), [(100, 0), (-100, 20), (0, 150), (60, -90)])
    stim = stimulus([], last=3000)
    for index, data in enumerate(words):
        stim.words[100 + index] = (int(index == 0), int(index == 3), 1, data)
    stim.words[105] = (1, 1, 2, 0)
    sim = Sim(stim).run()
    decision = 103 + LATENCY
    assert sim.dec[decision][0] == 1 and sim.dec[decision + 2][0] == 1
    assert decode_decision(sim.dec[decision + 2][1])["tag"] == 2
    candidates = [edge for edge, (first, _) in sim.dec.items() if not first]
    if candidates:
        assert decision + 2 not in candidates and min(candidates) == decision + 1
        assert decode_candidate(sim.dec[min(candidates)][1])["tag"] == 1


def test_flood_takes_eight_events_every_1536_cycles():
    stim = stimulus([], last=9000)
    for edge in range(100, 6100):
        stim.words[edge] = (1, 1, edge & 0xFF, 0)
    sim = Sim(stim).run()
    assert not sim.errors
    kept = [ev for ev in sim.all_events if ev.outcome != "lost"]
    assert [ev.end for ev in kept] == [start + i for start in (100, 1636, 3172, 4708)
                                       for i in range(8)]
    assert [ev.outcome for ev in kept[:9]] == ["accepted"] + ["overrun"] * 7 + ["accepted"]
    assert len(sim.all_events) - len(kept) == 6000 - 32
    word = decode_decision(sim.dec[1636 + LATENCY][1])
    assert word["event"] == 1536 and word["lost_before"] == 1


def busy_in(sim, low, high):
    return [sim.busy[k] for k in range(ring_after(clk_time(low)), ring_after(clk_time(high)))]


def test_test_mode_reset_holds_busy_only_while_it_acts():
    stim = stimulus([], last=3000)
    stim.mode = [(200, 1), (2400, 0)]
    stim.rst += [(600, 0), (800, 1)]
    sim = Sim(stim).run()
    assert not sim.errors
    assert set(busy_in(sim, 300, 600)) == {0}
    assert 1 in busy_in(sim, 600, 800) and 0 not in busy_in(sim, 616, 830)
    assert set(busy_in(sim, 900, 2400)) == {0}
    stim = stimulus([], last=3000)
    stim.rst += [(600, 0), (800, 1)]
    normal = Sim(stim).run()
    last_one = max(k for k, level in enumerate(sim.busy) if level == 1)
    assert last_one <= max(k for k, level in enumerate(normal.busy) if level == 1)


def test_test_mode_refuses_traffic_and_changes_in_reset():
    stim = stimulus([], last=3000)
    stim.mode = [(200, 1), (2400, 0)]
    stim.words[500] = (1, 1, 1, 0)
    assert any("test mode" in text for text in Sim(stim).run().errors)
    stim = stimulus([], last=3000)
    stim.mode = [(20, 1), (2400, 0)]
    assert any("during a reset" in text for text in Sim(stim).run().errors)


def test_lattice_and_corrected_mass_bound():
    assert sorted(lattice(25)) == sorted([(0, 5), (0, -5), (5, 0), (-5, 0), (3, 4), (3, -4),
                                          (-3, 4), (-3, -4), (4, 3), (4, -3), (-4, 3), (-4, -3)])
    assert lattice(3) == []
    rng = random.Random(3)
    for _ in range(300):
        k = KinematicTerms(m2=rng.randint(0, 65535), a=0, b=0, q=rng.randint(0, 1 << 30))
        zv = rng.randint(1, 32767)
        m = corrected_mass_bound(k, zv)
        assert k.m2 * zv + 2 * m * k.q <= m * m * zv
        assert m == 0 or k.m2 * zv + 2 * (m - 1) * k.q > (m - 1) * (m - 1) * zv


def test_grown_track_sits_at_the_wanted_offset():
    rng = random.Random(4)
    event = BoundaryEvent(rng)
    anchor, other = event.seed((1200.0, -900.0, 2500.0), 400.0)
    xv, yv, zv = event.vertex_of(anchor, other)
    parent = Vertex(xv, yv, zv, (0, 1, 0, 0), 2, 0, 0, 0, 0, 0)
    for offset in [(-41, -38), (0, -56), (55, 7), (-2047 // 40, 3)]:
        track = event.grown(anchor, (xv, yv, zv), offset)
        assert grow_offset(parent, track.record()) == offset


def test_boundary_event_cuts_sit_on_its_own_values():
    rng = random.Random(6)
    words, cuts, sensitive = boundary_event(rng)
    names = {name for name, _ in sensitive}
    assert {"grow_max", "chi2_max", "z_min", "z_max"} <= names
    assert output_words(words, cuts) != output_words(words, DEFAULT_CUTS)


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        for name, make in gen_cases.RUNS.items():
            gen_cases.write_case(make(), os.path.join(folder, f"{name}.txt"))
            assert filecmp.cmp(os.path.join(folder, f"{name}.txt"),
                               os.path.join(gen_cases.CASES, f"{name}.txt"), shallow=False), name


if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, item in tests:
        try:
            item()
            passed += 1
            print(f"ok {name}")
        except Exception as error:
            failed += 1
            print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
