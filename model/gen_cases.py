#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vtp_event import CUT_BITS, Cuts, DEFAULT_CUTS
from vtp_sim import (ACK_HOLD, CAPTURE, CLK_PS, CORE_SEEN, FIRST_CHECKED_EDGE,
                     LATE_MALFORMED, LATENCY, RING_FIRST_PS, RING_PS, SCHEDULE,
                     SHIFT, UPDATE, RingOp, Sim, Stimulus, clk_after, clk_time,
                     ring_after, ring_time)
from vtp_boundary import boundary_event
from vtp_tracks import background_word, cluster_words, common_vertex_words, decay_words

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

CORE_RELEASE = 41
FIRST_WORD = CORE_RELEASE + 2
RING_RELEASE = 4
RING_START = 16
RING_LOAD = 256
UPDATE_GAP = 16
CAPTURE_GAP = 24

WIDE_CUTS = Cuts(sig_min=1, qual_mask=0x01, chi2_max=255, doca_max=65535,
                 z_min=-32768, z_max=32767, grow_max=65535, pz_min=0, m2_lo=0,
                 m2_hi=65535, dir_max=65535, mcorr_max=65535)

OPEN_CUTS = Cuts(sig_min=8, qual_mask=0x01, chi2_max=60, doca_max=6000,
                 z_min=100, z_max=32000, grow_max=8000, pz_min=100, m2_lo=2000,
                 m2_hi=40000, dir_max=400, mcorr_max=400)


class GeneratorError(Exception):
    pass


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.stim = Stimulus(last_edge=0)
        self.stim.rst = [(1, 0), (CORE_RELEASE, 1)]
        self.stim.ring_rst = [(1000, 0), (ring_time(RING_RELEASE) - 30000, 1)]
        self.flags = []
        self.notes = []
        self.repeats = []
        self.variant_updates = []
        self.sof_blocks = []
        self.end_blocks = []
        self.ring_avoid = []

    # track words

    def word(self, edge, sof, eof, tag, data):
        if edge in self.stim.words:
            raise GeneratorError(f"{self.name}: two words at edge {edge}")
        self.stim.words[edge] = (int(sof), int(eof), tag & 0xFF, data)

    def repeat(self, first, count, sof, eof, tag, data):
        """count equal words from edge first on, the tag counting up by one."""
        for index in range(count):
            self.word(first + index, sof, eof, tag + index, data)
        self.repeats.append((first, count, int(sof), int(eof), tag & 0xFF, data))

    def event(self, first, words, tag, eof=True, gaps=None, sof=True):
        """Words from edge first on, idle cycles before word i from gaps; returns the end edge."""
        gaps = gaps or {}
        edge = first
        for index, data in enumerate(words):
            edge += gaps.get(index, 0)
            last = index == len(words) - 1
            word_tag = tag if index == 0 else self.rng.randint(0, 255)
            self.word(edge, sof and index == 0, eof and last, word_tag, data)
            edge += 1
        return edge - 1

    def span(self, words, gaps=None):
        return len(words) + sum((gaps or {}).values())

    def place(self, edge, words, tag, gaps=None, eof=True):
        """Earliest placement from edge on that keeps the sof and end clear of copy windows."""
        length = self.span(words, gaps)
        first = edge
        while True:
            end = first + length - 1
            if (self.free(first - 1, end + 1)
                    and not any(a <= first <= b for a, b in self.sof_blocks)
                    and not any(a <= end <= b for a, b in self.end_blocks)):
                break
            first += 1
        return first, self.event(first, words, tag, eof=eof, gaps=gaps)

    def event_ending(self, end, words, tag):
        return self.event(end - len(words) + 1, words, tag)

    def free(self, first, last):
        return all(edge not in self.stim.words for edge in range(first, last + 1))

    # ring

    def op(self, edge, mask, data=0, wait=0):
        if not wait and self.avoided(edge):
            raise GeneratorError(f"{self.name}: ring operation at ring edge {edge}"
                                 " while the core is in reset")
        self.stim.ring_ops.append(RingOp(edge=edge, mask=mask, data=data, wait=wait))

    def avoided(self, edge):
        return any(low <= edge <= high for low, high in self.ring_avoid)

    def next_ring(self, edge):
        while self.avoided(edge):
            edge += 1
        return edge

    def load(self, first, value, extra=None):
        """Shift a 256-bit value in, bit 0 first, pausing while the core is in
        reset; returns the next free ring edge."""
        edge = first
        for index in range(RING_LOAD):
            edge = self.next_ring(edge)
            mask = SHIFT
            if extra is not None and self.rng.random() < extra:
                mask |= self.rng.choice((UPDATE, CAPTURE, UPDATE | CAPTURE))
            self.op(edge, mask, (value >> index) & 1)
            edge += 1
        return self.next_ring(edge)

    def ring_value(self, cuts):
        return cuts.to_bits() | (self.rng.getrandbits(256 - CUT_BITS) << CUT_BITS)

    def update(self, edge, extra=False, wait=0):
        edge = self.next_ring(edge) if not wait else edge
        self.op(edge, UPDATE | (CAPTURE if extra else 0), wait=wait)
        self.sof_blocks.append((self.update_window(edge)[0],
                                self.update_window(edge + wait)[1]))
        return edge + wait + UPDATE_GAP

    def capture(self, edge, wait=0):
        edge = self.next_ring(edge) if not wait else edge
        self.op(edge, CAPTURE, wait=wait)
        self.end_blocks.append((self.capture_window(edge)[0],
                                self.capture_window(edge + wait)[1]))
        return edge + wait + CAPTURE_GAP

    # resets

    def core_reset(self, assert_edge, release_edge, ring_margin=12):
        """ring_busy is high while the core is in reset and holds its
        acknowledges, so ring operations keep clear of that time."""
        self.stim.rst.append((assert_edge, 0))
        self.stim.rst.append((release_edge, 1))
        self.stim.rst.sort()
        low = ring_after(clk_time(assert_edge) - CLK_PS) - ring_margin
        high = ring_after(clk_time(release_edge + ACK_HOLD)) + CORE_SEEN + 2
        self.ring_avoid.append((low, high))
        return high + 1

    def ring_reset(self, assert_ps, release_ps):
        self.stim.ring_rst.append((assert_ps, 0))
        self.stim.ring_rst.append((release_ps, 1))
        self.stim.ring_rst.sort()

    # windows the events must keep clear of

    def update_window(self, ring_edge):
        n = clk_after(ring_time(ring_edge))
        return (n - 3, n + 22)

    def capture_window(self, ring_edge):
        n = clk_after(ring_time(ring_edge)) - 1
        return (n - 3 - 4, n + 22)

    def finish(self, tail=LATENCY + 80):
        last_word = max(self.stim.words) if self.stim.words else 0
        self.stim.last_edge = max(self.stim.last_edge, last_word + tail)
        last_op = max((op.edge for op in self.stim.ring_ops), default=0)
        while self.stim.last_ring_edge() < last_op + 40:
            self.stim.last_edge += 8

    def simulate(self, variants=None):
        sim = Sim(self.stim, variants).run()
        if sim.errors:
            raise GeneratorError(f"{self.name}: " + "; ".join(sim.errors[:8]))
        return sim


def cut_mix(rng):
    return Cuts(
        sig_min=rng.choice((0, 4, 16, 40, 100, 300)),
        qual_mask=rng.choice((0x00, 0x01, 0x03, 0x11)),
        chi2_max=rng.choice((20, 32, 48, 80, 255)),
        doca_max=rng.choice((400, 1500, 2500, 6000, 20000)),
        z_min=rng.choice((-1000, 0, 200, 800)),
        z_max=rng.choice((8000, 15000, 30000, 32767)),
        grow_max=rng.choice((900, 3600, 9000, 30000)),
        pz_min=rng.choice((0, 150, 250, 400)),
        m2_lo=rng.choice((0, 0, 6000, 10000, 12000)),
        m2_hi=rng.choice((16000, 21025, 30000, 65535, 65535)),
        dir_max=rng.choice((60, 164, 400, 2000, 65535)),
        mcorr_max=rng.choice((150, 250, 400, 1000, 4000, 65535)),
    )


def mixed_words(rng, count=None, decays=None, truncate=False):
    words = []
    if decays is None:
        decays = rng.choice((0, 1, 1, 2, 3))
    for _ in range(decays):
        words += decay_words(rng, rng.choice((2, 3, 4)))
    if count is None:
        count = rng.choice((1, 3, 8, 12, 20, 30, 40, 48))
        if truncate:
            count = rng.choice((49, 55, 63, 70))
    while len(words) < count:
        words.append(background_word(rng, detached=rng.random() < 0.45))
    rng.shuffle(words)
    return words[:count] if not truncate else words


def busy_words(rng):
    """48 detached tracks from several vertices: the heaviest load."""
    words = []
    for bodies in (2, 3, 4):
        words += decay_words(rng, bodies, w_range=(150, 255))
    for _ in range(3):
        z = rng.uniform(1500.0, 9000.0)
        vertex = (rng.uniform(-400, 400), rng.uniform(-400, 400), z)
        words += common_vertex_words(rng, 10, vertex)
    while len(words) < 48:
        words.append(background_word(rng, detached=True))
    rng.shuffle(words)
    return words[:48]


def empty_words(rng, count):
    return [background_word(rng, detached=False) for _ in range(count)]


# runs

def copy_clear(case, ring_edge, capture=False):
    """First ring edge from ring_edge on whose copy window holds no trk_sof (update) or event end (capture)."""
    while True:
        low, high = (case.capture_window if capture else case.update_window)(ring_edge)
        hit = False
        for edge in range(low - 1, high + 2):
            word = case.stim.words.get(edge)
            following = case.stim.words.get(edge + 1)
            if capture:
                hit |= low <= edge <= high and word is not None and word[1] == 1
                hit |= low <= edge <= high and following is not None and following[0] == 1
            else:
                hit |= low <= edge <= high and word is not None and word[0] == 1
        if not hit:
            return ring_edge
        ring_edge += 1


def traffic(case, edge, until, make, gaps):
    """Events from edge on until edge until, spaced end to start by a gap from gaps."""
    rng = case.rng
    while edge < until:
        words = make()
        _, end = case.place(edge, words, rng.randint(0, 255))
        edge = end + rng.choice(gaps)
    return edge


def run_workload(events=24):
    case = Case("workload", 101, "48-word events at the accepted spacing, then one cycle closer")
    case.flags.append("event_interval")
    rng = case.rng
    ends = [FIRST_WORD + 47 + 8 + index * SCHEDULE for index in range(events)]
    ends.append(ends[-1] + SCHEDULE - 1)
    ends.append(ends[-1] + 192)
    ends.append(ends[-1] + SCHEDULE)
    for end in ends:
        case.event_ending(end, busy_words(rng), rng.randint(0, 255))

    ring_edge = case.load(RING_START, case.ring_value(OPEN_CUTS))
    ring_edge = case.update(copy_clear(case, ring_edge))
    middle = ring_after(clk_time(ends[events // 2]))
    ring_edge = case.capture(copy_clear(case, max(ring_edge, middle), capture=True))
    ring_edge = case.load(ring_edge, case.ring_value(WIDE_CUTS))
    ring_edge = case.update(copy_clear(case, ring_edge))
    final = ring_after(clk_time(ends[-1] + 8))
    ring_edge = case.capture(copy_clear(case, max(ring_edge, final), capture=True))
    case.load(ring_edge, case.ring_value(DEFAULT_CUTS))
    case.finish()
    return case


def run_random(seed, length=30000):
    case = Case(f"random_{seed}", 200 + seed, f"random traffic and random cut sets, seed {seed}")
    rng = case.rng

    reset_edge = rng.randint(length // 3, length // 2)
    release = reset_edge + rng.randint(2, 12)
    case.core_reset(reset_edge, release)

    ring_edge = RING_START
    last_ring = ring_after(clk_time(length - LATENCY - 300))
    while ring_edge + RING_LOAD + 60 < last_ring:
        ring_edge = case.load(ring_edge, case.ring_value(cut_mix(rng)),
                              extra=0.05 if rng.random() < 0.5 else None)
        ring_edge += rng.randint(0, 20)
        choice = rng.random()
        if choice < 0.7:
            ring_edge = case.update(ring_edge, extra=rng.random() < 0.3)
        if choice > 0.3:
            ring_edge = case.capture(ring_edge + rng.randint(0, 30))
        ring_edge += rng.randint(0, 40)

    def make():
        style = rng.random()
        if style < 0.1:
            return empty_words(rng, rng.randint(1, 20))
        if style < 0.25:
            return busy_words(rng)
        return mixed_words(rng, truncate=style > 0.95)

    # the first accesses after the core reset: ignored at e + 1, taken at e + 2
    case.word(release + 1, 1, 1, 0x5A, background_word(rng))
    case.event(release + 2, mixed_words(rng, count=12, decays=1), 0xA5)

    edge = FIRST_WORD + rng.randint(0, 20)
    while edge < length - LATENCY - 120:
        words = make()
        gaps = None
        if rng.random() < 0.1 and len(words) > 2:
            gaps = {rng.randint(1, len(words) - 1): rng.randint(1, 30)}
        _, end = case.place(edge, words, rng.randint(0, 255), gaps=gaps)
        if rng.random() < 0.05 and case.free(end + 1, end + 8):
            case.word(end + rng.randint(2, 6), 0, rng.randint(0, 1), rng.randint(0, 255),
                      background_word(rng))
        spacing = rng.choice((192, 200, 250, 400, 600, SCHEDULE, SCHEDULE + 1, 900,
                              rng.randint(1, 191), rng.randint(192, 1200)))
        edge = max(end + 2, end + spacing - 30)
    case.finish()
    return case


def run_pairs():
    case = Case("pairs", 401, "every pair passes: 4- and 32-track events, ties, exhaustive best 16, 8 and 8;"
                " clusters with tied four-body candidates")
    rng = case.rng
    patterns = [
        (4, None), (4, [255]), (32, [255]), (32, [200, 200, 180, 180, 180, 150, 150, 120]),
        (32, list(range(250, 90, -5))), (4, [10, 9, 9, 8]), (48, [255, 230]), (32, [255]),
        (36, [100, 90, 90, 80]), (4, None), (32, list(range(250, 90, -5))), (32, [255]),
        (4, [30, 30, 30, 30]), (24, [60, 50, 50, 40, 40, 40]),
    ]
    end = FIRST_WORD + 60
    for index, (count, pattern) in enumerate(patterns):
        # off axis, so that every track can reach a saturated significance
        z = rng.uniform(1500.0, 6000.0)
        vertex = (rng.choice((-1, 1)) * rng.uniform(1200, 1700),
                  rng.choice((-1, 1)) * rng.uniform(1200, 1700), z)
        words = common_vertex_words(rng, count, vertex, pattern)
        if index % 3 == 1:
            words += empty_words(rng, 6)
            rng.shuffle(words)
        case.event_ending(end, words, 0x40 + index)
        end += SCHEDULE + rng.choice((0, 0, 3, 40))

    ring_edge = case.load(RING_START, case.ring_value(WIDE_CUTS))
    case.update(copy_clear(case, ring_edge))

    # Separate clusters, all scores of a kind tied. The last cluster's first
    # two triplets differ in the third rank alone and are kept at positions
    # 0 and 1, 2 and 3, 4 and 5, or 6 and 7, so the four-body list orders on
    # that rank at each lane in both passes.
    for index, sizes in enumerate(([5], [3, 3, 5], [4, 5], [4, 3, 3, 5])):
        case.event_ending(end, cluster_words(rng, sizes), 0x60 + index)
        end += SCHEDULE
    case.finish()
    return case


def run_spacing():
    case = Case("spacing", 501, "event ends exactly 192 apart, then 191 apart with the ninth lost")
    rng = case.rng
    end = FIRST_WORD + 60
    for index in range(18):
        words = (busy_words(rng) if index % 4 == 0
                 else mixed_words(rng, count=8 if index % 2 else 20))
        case.event_ending(end, words, 0x10 + index)
        end += 192
    end += LATENCY + 200
    for index in range(14):
        words = busy_words(rng) if index % 4 == 0 else mixed_words(rng, count=8)
        case.event_ending(end, words, 0x80 + index)
        end += 191
    ring_edge = case.capture(copy_clear(case, ring_after(clk_time(end)), capture=True))
    case.load(ring_edge, case.ring_value(DEFAULT_CUTS))
    case.finish()
    return case


def run_malformed():
    case = Case("malformed", 601, "malformed, truncated, stray and single-word events")
    rng = case.rng
    edge = FIRST_WORD + 20

    # malformed without and with idle cycles before the new sof
    case.event(edge, mixed_words(rng, count=10, decays=1), 0x11, eof=False)
    edge += 10
    end = case.event(edge, mixed_words(rng, count=20, decays=2), 0x12)
    edge = end + 300
    case.event(edge, mixed_words(rng, count=6), 0x13, eof=False)
    edge += 6 + 17
    end = case.event(edge, mixed_words(rng, count=5), 0x14)
    edge = end + 200
    case.event(edge, mixed_words(rng, count=12), 0x15, eof=False, gaps={5: 40})
    edge += 12 + 40 + 1
    case.event(edge, mixed_words(rng, count=3), 0x16, eof=False)
    edge += 3 + 9
    end = case.event(edge, [background_word(rng)], 0x17)
    edge = end + SCHEDULE + 5

    # more than 48 words
    for count, tag in ((48, 0x20), (49, 0x21), (63, 0x22), (64, 0x23), (75, 0x24)):
        end = case.event(edge, mixed_words(rng, count=count, decays=3), tag)
        edge = end + SCHEDULE + 3

    # stray words while no event is open
    for offset in range(6):
        case.word(edge + offset * 3, 0, offset % 2, rng.randint(0, 255), background_word(rng))
    edge += 30

    # an event with candidates, then single-word events back to back
    words = decay_words(rng, 2) + decay_words(rng, 3) + decay_words(rng, 4)
    words += common_vertex_words(rng, 12, (100.0, -80.0, 4000.0))
    end = case.event(edge, words, 0x30)
    edge = end + 1
    for index in range(12):
        case.word(edge + index, 1, 1, 0x31 + index, background_word(rng))
    edge += 12 + 2
    case.word(edge, 1, 1, 0x50, background_word(rng))
    case.word(edge + 2, 1, 1, 0x51, background_word(rng))
    edge += SCHEDULE + 20

    # no detached track, accepted and run through the whole schedule
    end = case.event(edge, empty_words(rng, 30), 0x60)
    edge = end + SCHEDULE
    end = case.event(edge, empty_words(rng, 1), 0x61)
    edge = end + SCHEDULE

    # sof and eof on one word while an event is open
    case.event(edge, mixed_words(rng, count=7), 0x70, eof=False)
    edge += 7
    case.word(edge, 1, 1, 0x71, background_word(rng))
    edge += SCHEDULE

    # malformed events whose ending sof comes 1,400 and 1,401 cycles after the last word
    for late in (LATE_MALFORMED, LATE_MALFORMED + 1):
        end = case.event(edge, mixed_words(rng, count=6, decays=1), 0x74, eof=False)
        edge = end + late
        end = case.event(edge, mixed_words(rng, count=5), 0x75)
        edge = end + SCHEDULE

    # an eof word with no event open, then an event with long stalls
    case.word(edge, 0, 1, 0x72, background_word(rng))
    edge += 4
    end = case.event(edge, mixed_words(rng, count=9, decays=1), 0x73, gaps={3: 300, 7: 5})
    edge = end + SCHEDULE

    ring_edge = case.capture(copy_clear(case, ring_after(clk_time(edge)), capture=True))
    case.load(ring_edge, case.ring_value(DEFAULT_CUTS))
    case.finish()
    return case


def run_ring():
    case = Case("ring", 701, "updates and captures in traffic, two updates while an open event is held")
    rng = case.rng
    sets = [cut_mix(rng), OPEN_CUTS, cut_mix(rng), WIDE_CUTS]

    def make():
        return mixed_words(rng, count=rng.choice((12, 30, 48)), decays=2)

    # copies between events
    ring_edge = case.load(RING_START, case.ring_value(sets[0]))
    ring_edge = case.update(ring_edge)
    edge = clk_after(ring_time(ring_edge)) + 20
    ring_edge = case.capture(ring_edge + 40)
    ring_edge = case.load(ring_edge, case.ring_value(sets[1]), extra=0.1)
    ring_edge = case.update(ring_edge, extra=True)
    ring_edge = case.capture(ring_edge + 100)
    edge = traffic(case, edge, clk_after(ring_time(ring_edge)) + 600, make, (100, 180, 300, 600))

    # an event held open across two updates
    ring_edge = max(ring_edge, ring_after(clk_time(edge)) + 2)
    ring_edge = case.load(ring_edge, case.ring_value(sets[2]))
    held_words = mixed_words(rng, count=20, decays=2)
    held_sof = clk_after(ring_time(ring_edge)) - 80
    case.word(held_sof, 1, 0, 0x77, held_words[0])
    ring_edge = case.update(ring_edge + 2)
    ring_edge = case.load(ring_edge, case.ring_value(sets[3]))
    second = ring_edge + 2
    case.op(second, UPDATE)
    restart = clk_after(ring_time(second)) + 2500
    held_end = case.event(restart, held_words[1:], 0x78, sof=False)
    case.sof_blocks.append((held_end + LATENCY - 3, held_end + LATENCY + 22))
    edge = traffic(case, held_end + 20, held_end + LATENCY + 1200, make, (192, 400, SCHEDULE))

    capture = copy_clear(case, ring_after(clk_time(edge)) + 2, capture=True)
    ring_edge = case.capture(capture)
    case.load(ring_edge, case.ring_value(DEFAULT_CUTS))
    case.finish()
    return case


def run_ringreset(offsets=19, capture_offsets=(1, 3, 5, 8, 11)):
    case = Case("ringreset", 801,
                "ring reset at each clk offset across an open update; core reset across an open capture")
    rng = case.rng
    probe = Cuts(sig_min=300, qual_mask=0x03, chi2_max=30, doca_max=900,
                 z_min=1000, z_max=20000, grow_max=1200, pz_min=100, m2_lo=4000,
                 m2_hi=40000, dir_max=600, mcorr_max=500)

    # each round starts from reset cut sets, loads the probe set and cuts its copy
    ring_edge = RING_START
    for offset in range(offsets):
        update_edge = case.load(ring_edge, case.ring_value(probe))
        case.op(update_edge, UPDATE)
        case.variant_updates.append(len(case.stim.ring_ops) - 1)
        n_update = clk_after(ring_time(update_edge))
        case.ring_reset(clk_time(n_update + offset) - 4000, ring_time(update_edge + 3) - 30000)
        words = (decay_words(rng, 2) + decay_words(rng, 3)
                 + common_vertex_words(rng, 10, (50.0, 60.0, 3000.0))
                 + [background_word(rng) for _ in range(12)])
        rng.shuffle(words)
        end = case.event(n_update + 40, words, 0xC0 + offset)
        reset_edge = end + LATENCY + 60
        case.core_reset(reset_edge, reset_edge + 4, ring_margin=1)
        ring_edge = update_edge + 3 + 12

    # core reset early in an open capture: the ring drops the snapshot and
    # takes the counters as they stand after the reset
    ring_edge = case.next_ring(ring_edge)
    first = clk_after(ring_time(ring_edge)) + 10
    for offset in capture_offsets:
        for index in range(4):
            words = mixed_words(rng, count=rng.choice((1, 10, 30)), decays=1)
            end = case.event(first, words, 0xE0 + index)
            first = end + rng.choice((192, 300, SCHEDULE))
        case.event(first, [background_word(rng) for _ in range(3)], 0xEE, eof=False)
        case.word(first + 3, 1, 1, 0xEF, background_word(rng))
        capture_edge = case.next_ring(ring_after(clk_time(first + 3 + 8)) + 1)
        case.op(capture_edge, CAPTURE)
        reset_edge = clk_after(ring_time(capture_edge)) + offset
        release = reset_edge + 3
        ring_edge = case.core_reset(reset_edge, release, ring_margin=0)
        case.word(release + 2, 1, 1, 0xF0 + offset, background_word(rng))
        case.word(release + 6, 1, 1, 0xF8, background_word(rng))
        ring_edge = case.load(ring_edge + 8, case.ring_value(DEFAULT_CUTS)) + 4
        first = clk_after(ring_time(ring_edge)) - 600
    case.finish()
    return case


def run_resets():
    case = Case("resets", 901, "each reset alone in traffic, with an access in the first accepted"
                " cycle, and core resets across the schedule of an accepted event")
    rng = case.rng

    def make():
        return mixed_words(rng, count=rng.choice((8, 20, 30)), decays=2)

    ring_edge = case.load(RING_START, case.ring_value(cut_mix(rng)))
    ring_edge = case.update(ring_edge)
    ring_edge = case.load(ring_edge, case.ring_value(WIDE_CUTS))
    ring_edge = case.update(ring_edge)
    edge = clk_after(ring_time(ring_edge)) + 20

    # core reset alone: events in flight, one open, candidate words leaving
    edge = traffic(case, edge, edge + 1200, make, (150, 192, 400))
    words = common_vertex_words(rng, 32, (80.0, -40.0, 3500.0))
    words += empty_words(rng, 6)
    rng.shuffle(words)
    _, loud = case.place(edge, words, 0x3A)
    edge = traffic(case, loud + 192, loud + 1300, make, (192, 240))
    case.event(edge, mixed_words(rng, count=10), 0x3F, eof=False)
    reset_edge = loud + LATENCY + 12
    release = reset_edge + 5
    for index in range(5):
        edge = reset_edge - 1 + index
        if case.free(edge, edge):
            case.word(edge, 1, index % 2, 0x40 + index, background_word(rng))
    after = case.core_reset(reset_edge, release, ring_margin=1)
    case.word(release, 1, 1, 0x44, background_word(rng))
    case.word(release + 1, 1, 1, 0x45, background_word(rng))
    end = case.event(release + 2, mixed_words(rng, count=20, decays=2), 0x46)

    # a capture held from inside the core reset until ring_busy falls
    low = ring_after(clk_time(release + ACK_HOLD))
    case.capture(low - 3, wait=after - low + 4 + 8)
    edge = traffic(case, end + 192, end + 2400, make, (192, 300, SCHEDULE))

    # a fresh set in use, then a ring reset alone and an update at the first
    # edge with ring_busy low
    ring_edge = case.load(max(after + 20, ring_after(clk_time(end))),
                          case.ring_value(cut_mix(rng)))
    ring_edge = case.update(copy_clear(case, ring_edge))
    ring_edge += 200
    case.ring_reset(ring_time(ring_edge) + 41000, ring_time(ring_edge + 3) + 37000)
    case.update(ring_edge + 4, wait=10)
    edge = traffic(case, edge, clk_after(ring_time(ring_edge + 4)) + 2400, make,
                   (192, 300, SCHEDULE))

    # a core reset while the ring is loaded, which keeps its contents
    ring_edge = ring_after(clk_time(edge)) + 4
    reset_edge = clk_after(ring_time(ring_edge + 100))
    case.core_reset(reset_edge, reset_edge + 2, ring_margin=1)
    load_end = case.load(ring_edge, case.ring_value(cut_mix(rng)))
    case.word(reset_edge + 3, 1, 0, 0x61, background_word(rng))
    case.event(reset_edge + 4, mixed_words(rng, count=16, decays=2), 0x62)

    # a ring reset while the core runs, then a capture at the first edge with ring_busy low
    ring_edge = load_end + 4
    case.ring_reset(ring_time(ring_edge) + 63000, ring_time(ring_edge + 1) + 52000)
    ring_edge = case.capture(ring_edge + 2, wait=10)
    edge = traffic(case, reset_edge + 200, clk_after(ring_time(ring_edge)) + 400, make,
                   (192, 240, SCHEDULE))
    ring_edge = case.load(ring_after(clk_time(edge)) + 4, case.ring_value(DEFAULT_CUTS))

    schedule_resets(case, max(edge, clk_after(ring_time(ring_edge))) + LATENCY + 100)
    case.finish()
    return case


SWEEP_OFFSETS = (list(range(0, 520, 40)) + list(range(520, 760, 4))
                 + list(range(760, 1600, 60)) + [1535, 1536, 1537, 1538, 1545])


def schedule_resets(case, edge, offsets=SWEEP_OFFSETS):
    """A core reset at each offset from the end of an accepted event, and an
    event in the first accepted cycle after it, whose words are checked."""
    rng = case.rng

    def decays():
        words = decay_words(rng, 4) + decay_words(rng, 3) + decay_words(rng, 2)
        words += [background_word(rng) for _ in range(rng.randint(0, 8))]
        rng.shuffle(words)
        return words

    after_end = edge - SCHEDULE
    for offset in offsets:
        probe_end = max(after_end + SCHEDULE, after_end + LATENCY + 80 - offset)
        probe_end = case.event_ending(probe_end, decays(), rng.randint(0, 255))
        reset_edge = probe_end + offset
        release = reset_edge + rng.choice((1, 2, 3, 5))
        case.core_reset(reset_edge, release, ring_margin=1)
        if rng.random() < 0.3:
            case.word(release + 1, 1, 1, rng.randint(0, 255), background_word(rng))
        after_end = case.event(release + 2, decays(), rng.randint(0, 255))
    return after_end


def run_port0(count=6):
    case = Case("port0", 1001, "candidate words of one event while the next event's records are written")
    rng = case.rng
    ring_edge = case.load(RING_START, case.ring_value(WIDE_CUTS))
    case.update(ring_edge)
    edge = clk_after(ring_time(ring_edge)) + 40
    for index, offset in enumerate((1168, 1168, 1100, 1300, 900, SCHEDULE)[:count]):
        vertex = (rng.uniform(-200, 200), rng.uniform(-200, 200), rng.uniform(2000, 8000))
        words = common_vertex_words(rng, 32, vertex) + empty_words(rng, 8)
        end_a = case.event(edge, words, 0xA0 + index)
        vertex = (rng.uniform(-200, 200), rng.uniform(-200, 200), rng.uniform(2000, 8000))
        words = common_vertex_words(rng, 40, vertex, [255, 200, 150])
        end_b = case.event_ending(end_a + offset, words, 0xB0 + index)
        edge = end_b + LATENCY + 60
    case.finish()
    return case


def run_boundary(events=40):
    case = Case("boundary", 1201,
                "each event with its own cut set, placed at the model's own values for it")
    rng = case.rng
    moving = 0
    ring_edge = RING_START
    ends = []
    for index in range(events):
        words, cuts, sensitive = boundary_event(rng)
        moving += len(sensitive)
        ring_edge = case.load(ring_edge, case.ring_value(cuts))

        # the update fills the set of the event before last, which must have left
        if len(ends) >= 2:
            ring_edge = max(ring_edge, ring_after(clk_time(ends[-2] + LATENCY + 40)))
        update_edge = ring_edge
        ring_edge = case.update(update_edge)
        _, end = case.place(case.update_window(update_edge)[1] + 8, words, rng.randint(0, 255))
        ends.append(end)
    case.notes.append(f"{moving} steps of one in a cut field change an event's words")
    case.finish()
    return case


def run_counters(chain_cycles=26, flood=66000):
    case = Case("counters", 1101,
                "test mode with direct resets, then every counter past its upper bits, read back by capture")
    rng = case.rng

    # test mode without traffic, in which both resets act directly
    mode_on = 200
    case.stim.mode.append((mode_on, 1))
    case.core_reset(300, 380)
    case.core_reset(720, 920)
    ring_edge = ring_after(clk_time(1300))
    case.ring_reset(ring_time(ring_edge) - 25000, ring_time(ring_edge + 6) - 25000)
    ring_edge += 30
    mode_off = clk_after(ring_time(ring_edge))
    case.stim.mode.append((mode_off, 0))

    # three malformed events and one accepted every 768 cycles, ends 192 apart
    start = mode_off + 100
    for cycle in range(chain_cycles):
        for step in range(4):
            edge = start + 768 * cycle + 192 * step
            case.word(edge, 1, int(step == 3), rng.randint(0, 255), background_word(rng))
    chain_end = start + 768 * chain_cycles

    # read back after 66 malformed events and at the end of the chain
    ring_edge += 8
    reads = [start + 768 * 22 + 96, chain_end]
    flood_start = chain_end + 200
    reads += [flood_start + 30000, flood_start + 50000, flood_start + flood + 200]
    for edge in reads:
        ring_edge = max(ring_edge, ring_after(clk_time(edge)))
        ring_edge = case.capture(copy_clear(case, ring_edge, capture=True))
        ring_edge = case.load(ring_edge, case.ring_value(DEFAULT_CUTS)) + 4

    # one-word events on every edge until the event number wraps, of which the
    # queue takes one every 192 cycles and loses the rest
    data = background_word(rng)
    blocked = set()
    for low, high in case.end_blocks:
        blocked.update(range(low, high + 1))
    edge = flood_start
    tag = 0
    while edge < flood_start + flood:
        if edge in blocked:
            edge += 1
            continue
        count = 0
        while edge + count < flood_start + flood and edge + count not in blocked:
            count += 1
        case.repeat(edge, count, 1, 1, tag, data)
        tag = (tag + count) & 0xFF
        edge += count
    case.finish()
    return case


RUNS = {
    "workload": run_workload,
    "random_1": lambda: run_random(1),
    "random_2": lambda: run_random(2),
    "pairs": run_pairs,
    "spacing": run_spacing,
    "malformed": run_malformed,
    "ring": run_ring,
    "ringreset": run_ringreset,
    "resets": run_resets,
    "port0": run_port0,
    "boundary": run_boundary,
    "counters": run_counters,
}


# case file
#
# One record a line. Edges count rising clk edges from 1, ring edges rising
# ring_clk edges from 1, and times are in ps.
#   H clk_period ring_period first_ring_edge_time last_edge last_ring_edge first_checked_edge
#   F event_interval                the run prints the accepted-event interval
#   R edge level                    rst_n as sampled from that edge on
#   M edge level                    test_mode from that edge on
#   G time level                    ring_rst_n from that time on
#   T edge sof eof tag data         track word with trk_valid high
#   P edge count sof eof tag data   count equal track words from that edge on,
#                                   the tag counting up by one a word
#   O ring_edge mask ring_in wait   ring controls (1 shift, 2 update, 4 capture), held
#                                   until ring_busy is seen low, at most wait edges late
#   D edge first data               word leaving at that edge; every other edge is idle
#   K group first_edge last_edge    edges where either the old or the new cut set may apply
#   A edge first data               word of the new set inside a group
#   B ring_edge value               ring_busy seen at that ring edge and after (2: either)
#   Q ring_edge value               ring_out, the same way

def run_length(values):
    out = []
    previous = None
    for index in range(1, len(values)):
        if values[index] != previous:
            out.append((index, values[index]))
            previous = values[index]
    return out


def variant_groups(case, sims):
    base, alt = sims
    groups = []
    resets = sorted(edge for edge, level in case.stim.rst if level == 0)
    for number, index in enumerate(case.variant_updates, start=1):
        upd = next(u for u in base.updates if u.index == index)
        first = upd.n_first
        last = next((edge - 1 for edge in resets if edge > first), case.stim.last_edge)
        groups.append((number, first, last))
    differ = {edge for edge in set(base.dec) | set(alt.dec)
              if base.dec.get(edge) != alt.dec.get(edge)}
    for edge in differ:
        if not any(first <= edge <= last for _, first, last in groups):
            raise GeneratorError(f"{case.name}: variants differ at edge {edge} outside a group")
    if base.busy != alt.busy or base.ring_out != alt.ring_out:
        raise GeneratorError(f"{case.name}: variants differ on the ring side")
    return groups, differ


def summary(sim):
    outcomes = {}
    for ev in sim.all_events:
        if ev.outcome:
            outcomes[ev.outcome] = outcomes.get(ev.outcome, 0) + 1
    words = sum(1 for first, _ in sim.dec.values() if not first)
    text = ", ".join(f"{name} {count}" for name, count in sorted(outcomes.items()))
    return f"{text}; {words} candidate words"


def write_case(case, path):
    if case.variant_updates:
        old = case.simulate({i: "old" for i in case.variant_updates})
        new = case.simulate({i: "new" for i in case.variant_updates})
        groups, differ = variant_groups(case, (old, new))
        sims = (old, new)
    else:
        old = case.simulate()
        groups, differ, sims = [], set(), (old,)

    lines = [
        "# generated by model/gen_cases.py (reference model model/vtp_event.py, model/vtp_sim.py); do not edit",
        f"# {case.name}: {case.title}",
        f"# {summary(old)}",
    ] + [f"# {note}" for note in case.notes] + [
        f"H {CLK_PS} {RING_PS} {RING_FIRST_PS} {case.stim.last_edge} {old.last_ring} {FIRST_CHECKED_EDGE}",
    ]
    lines += [f"F {flag}" for flag in case.flags]
    lines += [f"R {edge} {level}" for edge, level in case.stim.rst]
    lines += [f"M {edge} {level}" for edge, level in sorted(case.stim.mode)]
    lines += [f"G {t} {level}" for t, level in case.stim.ring_rst]
    repeated = set()
    for first, count, sof, eof, tag, data in case.repeats:
        lines.append(f"P {first} {count} {sof} {eof} {tag:02x} {data:024x}")
        repeated.update(range(first, first + count))
    for edge in sorted(case.stim.words):
        if edge in repeated:
            continue
        sof, eof, tag, data = case.stim.words[edge]
        lines.append(f"T {edge} {sof} {eof} {tag:02x} {data:024x}")
    for op in case.stim.ring_ops:
        lines.append(f"O {op.edge} {op.mask} {op.data} {op.wait}")
    for edge in sorted(old.dec):
        first, data = old.dec[edge]
        lines.append(f"D {edge} {first} {data:016x}")
    for number, first, last in groups:
        lines.append(f"K {number} {first} {last}")
        new = sims[1]
        for edge in sorted(e for e in new.dec if first <= e <= last):
            flag, data = new.dec[edge]
            lines.append(f"A {edge} {flag} {data:016x}")
    lines += [f"B {k} {value}" for k, value in run_length(old.busy)]
    lines += [f"Q {k} {value}" for k, value in run_length(old.ring_out)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return old, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        case = RUNS[name]()
        sim, groups = write_case(case, os.path.join(args.out, f"{name}.txt"))
        print(f"{name}: {case.stim.last_edge} edges, {sim.last_ring} ring edges,"
              f" {len(groups)} variant groups; {summary(sim)}")


if __name__ == "__main__":
    main()
