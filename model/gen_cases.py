#!/usr/bin/env python3
# Tours-DDU directed case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ddu_model import (BUILT_MULTIPLIERS, LANES, Lane, Top, channel_word, clamp, drive, features, project,
                       weight_word)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# APB map
CTRL = 0x004
RATE = 0x008
FLUSH = 0x00C
IDLE = 0x010
COV_INIT = 0x014
SIG01 = 0x018
SIG2 = 0x01C
INIT_W01 = 0x020
INIT_W2 = 0x024
INIT_THR = 0x028
INIT = 0x02C
THR_SEL = 0x030
THR_DATA = 0x034
WAIT = 0x0000FFFF
COUNTER_OFFSETS = {"WB_COUNT": 0x00, "WB_MERGES": 0x04, "WB_DROPS": 0x08, "SOLVES": 0x0C,
                   "NPD": 0x10, "CAND_COUNT": 0x14, "CAND_DROPS": 0x18, "LAST_SEG": 0x1C,
                   "LAST_W01": 0x20, "LAST_W2": 0x24}

# Waits in core cycles, generous against the crossings and the 256-word initialization
COMMAND_WAIT = 64
INIT_WAIT = 3000

# Write-back to new weights with the solver free, in core cycles
WRITEBACK_TO_WEIGHTS = 72


def counter_address(lane, name):
    return 0x100 + 0x40 * lane + COUNTER_OFFSETS[name]


def thr_q88(value):
    return clamp(int(round(value * 256)), 0, 0xFFFF)


class Case:
    def __init__(self, name):
        self.name = name
        self.apb = []
        self.pixels = [[] for _ in range(LANES)]
        self.final = []
        self.lanes = []
        self.top = None

    def write(self, address, data):
        self.apb.append((address, data & 0xFFFFFFFF))

    def wait(self, cycles):
        self.apb.append((WAIT, cycles))

    def configure(self, rate, flush, idle, cov_init, signature, init_weights, init_thr):
        self.write(CTRL, 0)
        self.write(RATE, rate)
        self.write(FLUSH, flush)
        self.write(IDLE, idle)
        self.write(COV_INIT, cov_init)
        self.write(SIG01, (signature[0] & 0xFFFF) | (signature[1] & 0xFFFF) << 16)
        self.write(SIG2, signature[2] & 0xFFFF)
        w0, w1, w2, wexp = init_weights
        self.write(INIT_W01, (w0 & 0x7FFF) | (w1 & 0x7FFF) << 16)
        self.write(INIT_W2, (w2 & 0x7FFF) | wexp << 16)
        self.write(INIT_THR, init_thr)
        self.wait(COMMAND_WAIT)
        self.write(INIT, 0xF)
        self.wait(INIT_WAIT)
        self.settings = {"rate": rate, "flush": flush, "idle": idle, "cov_init": cov_init,
                         "signature": tuple(signed16(v) for v in signature)}
        word = weight_word(w0, w1, w2, wexp, init_thr)
        self.weights = [[word] * 256 for _ in range(LANES)]

    def threshold(self, lane, seg, value):
        self.write(THR_SEL, seg | lane << 8)
        self.write(THR_DATA, value)
        self.wait(COMMAND_WAIT)
        self.weights[lane][seg] = (self.weights[lane][seg] & ~(0xFFFF << 48)) | value << 48

    def start(self, enables, learn, solver):
        self.write(CTRL, enables | solver << 4 | learn << 8)
        self.wait(COMMAND_WAIT)
        self.enables = enables
        self.learn = learn

    def new_lane(self, n):
        lane = Lane(n, multipliers=BUILT_MULTIPLIERS)
        lane.rate = self.settings["rate"]
        lane.flush_pixels = self.settings["flush"]
        lane.idle_cycles = self.settings["idle"]
        lane.cov_init = self.settings["cov_init"]
        lane.initialize()
        lane.enabled = bool(self.enables >> n & 1)
        lane.learn = bool(self.learn >> n & 1)
        lane.keep_decisions = True
        for seg in range(256):
            lane.set_weight(seg, self.weights[n][seg])
        return lane

    def reset_models(self, listen=True):
        self.top = Top(signature=self.settings["signature"])
        self.lanes = [self.new_lane(n) for n in range(LANES)]
        if listen:
            for lane in self.lanes:
                lane.listeners.append(self.top.listener)
        self.listen = listen

    def lane_after(self, n, count):
        # Drive a fresh copy of lane n with its first pixels only
        lane = self.new_lane(n)
        drive(lane, self.pixels[n][:count])
        return lane

    def pixel_cycles(self, n):
        cycles = []
        cycle = -1
        for gap, _, _, _ in self.pixels[n]:
            cycle += gap + 1
            cycles.append(cycle)
        return cycles

    def run(self):
        for n, lane in enumerate(self.lanes):
            drive(lane, self.pixels[n])
            lane.finish()
            self.top.counters[n]["CAND_COUNT"] = len(lane.records)

        # Hand every lane's write-backs to the queues in cycle and lane order
        if not self.listen:
            self.top.receive([(w[0], n, w[1], w[2]) for n, lane in enumerate(self.lanes)
                              for w in lane.writebacks])

    def check_counters(self, lane, names):
        for name in names:
            self.final.append((counter_address(lane, name), self.top.counters[lane][name]))

    def files(self):
        files = {"apb.hex": hex_text([v for pair in self.apb for v in pair], 8)}
        for n in range(LANES):
            words = [gap << 64 | seg << 56 | sof << 55 | chan for gap, seg, sof, chan in self.pixels[n]]
            files["lane%d_pix.hex" % n] = hex_text(words, 18)
            files["lane%d_rec.hex" % n] = hex_text([r[1] for r in self.lanes[n].records], 16)
        files["final.hex"] = hex_text([v for pair in self.final for v in pair], 8)
        return files

    def save(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        for name, text in self.files().items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write(text)
        pixels = sum(len(p) for p in self.pixels)
        records = sum(len(lane.records) for lane in self.lanes)
        print("wrote %s: %d pixels, %d records, %d final checks" % (path, pixels, records, len(self.final)))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def hex_text(words, digits):
    return "".join("%0*X\n" % (digits, word) for word in words) + "F" * digits + "\n"


# Pixel sources

def background_pixel(rng, level, sigma):
    ap, an, bp, bn = [clamp(int(round(rng.gauss(level[i], sigma))), 0, 4095) for i in range(4)]
    return channel_word(ap, an, bp, bn)


def defect_pixel(rng, level, sigma, side):
    chan = background_pixel(rng, level, sigma)
    ap, an, bp, bn = [(chan >> (12 * i)) & 0xFFF for i in range(4)]
    if side:
        bp, bn = clamp(bp - 200, 0, 4095), clamp(bn + 200, 0, 4095)
    else:
        ap, an = clamp(ap + 200, 0, 4095), clamp(an - 200, 0, 4095)
    return channel_word(ap, an, bp, bn)


# Case runs

RUN_SEGMENTS = ([0x10, 0x11, 0x12], [0x20, 0x21, 0x22, 0x23, 0x25], [0x20, 0x21, 0x24],
                [0x30, 0x31, 0x32, 0x33, 0x34, 0x35])
RUN_THRESHOLDS = ((0, 0x11, 9.0), (1, 0x22, 64.0), (2, 0x20, 16.0), (3, 0x35, 255.99))


def run_plan(rng, lane):
    segments = RUN_SEGMENTS[lane]
    a, b, c = segments[0], segments[1], segments[2]

    # Open with the returns to a segment just left, runs of 1 included
    plan = [(a, 1), (b, 1), (a, 1), (b, 2), (c, 1), (a, 3), (b, 1), (a, 1), (c, 1), (b, 1), (a, 1)]
    while sum(length for _, length in plan) < 560:
        seg = rng.choice(segments)
        length = rng.choice((1, 1, 2, 3, 4, 5, 6, 7, 9, 13, 20, 31))
        plan.append((seg, length))
    return plan


# Lane 1 pixels that follow the gaps just short of and just past the idle write-back
IDLE_BOUNDARY = (250, 300)


def split_run(plan, position):
    # Cut the run that holds this pixel so that a run starts there
    result = []
    start = 0
    for seg, length in plan:
        if start < position < start + length:
            result += [(seg, position - start), (seg, start + length - position)]
        else:
            result.append((seg, length))
        start += length
    return result


def fresh_runs(plan, segments, positions, length=4):
    # With fewer than six multipliers only even pixels are selected, so a run that
    # starts on an odd pixel just before a gap can leave a clean entry. Load a new
    # segment four pixels before each gap (at an even pixel) instead. Its two selected
    # pixels make the entry dirty, and two updates stay below the flush count of 6.
    for position in positions:
        start = position - length
        plan = split_run(split_run(plan, start), position)
        pixels = [seg for seg, count in plan for _ in range(count)]
        previous = pixels[start - 1]
        seg = pixels[position - 1]
        if seg == previous:
            seg = next(s for s in segments if s != previous)
        before = []
        after = []
        total = 0
        for run in plan:
            if total < start:
                before.append(run)
            elif total >= position:
                after.append(run)
            total += run[1]
        plan = before + [(seg, length)] + after
    return plan


def case_runs(seed=11, checked=True):
    case = Case("runs")
    rng = random.Random(seed)
    case.configure(rate=5, flush=6, idle=16, cov_init=256, signature=(0x4000, 0, 0),
                   init_weights=(65, 8192, -5461, 3), init_thr=thr_q88(25.0))
    for lane, seg, value in RUN_THRESHOLDS:
        case.threshold(lane, seg, thr_q88(value))
    case.start(enables=0xF, learn=0x4, solver=0)

    # Give each segment its own background and build the streams
    levels = {}
    for lane in range(LANES):
        for seg in RUN_SEGMENTS[lane]:
            base = rng.randint(200, 320)
            levels[(lane, seg)] = (base + rng.randint(-10, 10), base + rng.randint(-10, 10),
                                   base + rng.randint(-10, 10), base + rng.randint(-10, 10))
    plans = [run_plan(rng, lane) for lane in range(LANES)]
    plans[1] = fresh_runs(plans[1], RUN_SEGMENTS[1], IDLE_BOUNDARY)
    plans[3] = shadow_plan(plans[1], plans[3])
    defects = set()
    for lane in range(LANES):
        total = sum(length for _, length in plans[lane])
        defects |= {(lane, n) for n in range(total) if rng.random() < 0.02}

    # Drop defects until the records are sparse enough for the candidate FIFOs
    while True:
        case.pixels = build_streams(random.Random(seed + 1), plans, levels, defects)
        case.reset_models(listen=False)
        case.run()
        crowded = crowded_records(case)
        if not crowded:
            break
        removable = sorted(crowded & defects)
        if not removable:
            raise RuntimeError("background candidates crowd the FIFOs; change the seed")
        defects.discard(removable[-1])

    for lane in range(LANES):
        case.check_counters(lane, ("WB_COUNT", "WB_MERGES", "WB_DROPS", "SOLVES", "NPD",
                                   "CAND_COUNT", "CAND_DROPS"))
    if checked:
        replacing = [lane for lane in range(LANES) if case.top.counters[lane]["WB_DROPS"]]
        if replacing != [1, 3] or not case.top.same_cycle_replacements:
            raise RuntimeError("lanes 1 and 3 must replace queue entries, some in one cycle: %s, %d"
                               % (replacing, case.top.same_cycle_replacements))
        print("runs: %d cycles with replacements on both lanes" % case.top.same_cycle_replacements)
        check_runs_coverage(case)
    describe(case)
    return case


def check_runs_coverage(case):
    # Require every write-back cause, clean segment changes, reloads from a write-back
    # still in the pipeline's reach, and candidates on every lane
    for n, lane in enumerate(case.lanes):
        causes = {w[3] for w in lane.writebacks}
        if causes != {"change", "flush", "idle"}:
            raise RuntimeError("runs lane %d lacks a write-back cause: %s" % (n, sorted(causes)))
        if not (lane.clean_changes and lane.history_loads and lane.records):
            raise RuntimeError("runs lane %d: clean changes %d, history loads %d, records %d"
                               % (n, lane.clean_changes, lane.history_loads, len(lane.records)))
    # With fewer than six multipliers only every other pixel is selected for an update
    learning = case.lanes[2]
    selected = learning.pixel_count if BUILT_MULTIPLIERS >= 6 else (learning.pixel_count + 1) // 2
    if not learning.learn or learning.update_count != selected:
        raise RuntimeError("runs lane 2 must update from every selected pixel, candidates included")

    # Place both sides of the idle boundary on lane 1 with a dirty entry
    cycles = case.pixel_cycles(1)
    idle = [w[0] for w in case.lanes[1].writebacks if w[3] == "idle"]
    for first, expected in zip(IDLE_BOUNDARY, (False, True)):
        if not case.lane_after(1, first).active.dirty:
            raise RuntimeError("runs lane 1 entry must be dirty before the gap at pixel %d" % first)
        trigger = cycles[first - 1] + 8 + case.settings["idle"]
        gap = cycles[first] - cycles[first - 1] - 1
        if (trigger in idle) != expected or gap != 8 + case.settings["idle"] - 1 + expected:
            raise RuntimeError("runs lane 1 idle boundary at pixel %d is not exercised" % first)
    print("runs: clean changes %s, history loads %s, idle boundary on lane 1 at pixels 250 and 300"
          % ([lane.clean_changes for lane in case.lanes], [lane.history_loads for lane in case.lanes]))


# Lane 3 repeats the segment pattern and gaps of lane 1 for its first pixels, so
# both lanes fill their queues and replace entries in the same cycles, each from
# its own LFSR
SHADOW_PIXELS = 250


def shadow_plan(pattern, own):
    mapping = dict(zip(RUN_SEGMENTS[1], RUN_SEGMENTS[3]))
    plan = []
    total = 0
    for seg, length in pattern:
        if total >= SHADOW_PIXELS:
            break
        plan.append((mapping[seg], length))
        total += length
    return plan + own[len(plan):]


def build_streams(rng, plans, levels, defects):
    streams = []
    lane1_gaps = []
    for lane in range(LANES):
        stream = []
        n = 0
        for seg, length in plans[lane]:
            for position in range(length):
                gap = 0
                if position == 0 and rng.random() < 0.3:
                    gap = rng.randint(1, 20)
                elif rng.random() < 0.05:
                    gap = rng.randint(1, 20)
                if lane == 1:
                    lane1_gaps.append(gap)
                if lane == 3 and n < len(lane1_gaps) and n < SHADOW_PIXELS:
                    gap = lane1_gaps[n]

                # Place the idle gaps, with both sides of the idle boundary on lane 1
                if n in (150, 400):
                    gap = 60
                if lane == 1 and n == 250:
                    gap = 23
                if lane == 1 and n == 300:
                    gap = 24
                sof = 1 if n in (0, 333) else 0
                if (lane, n) in defects:
                    chan = defect_pixel(rng, levels[(lane, seg)], 6.0, n & 1)
                else:
                    chan = background_pixel(rng, levels[(lane, seg)], 6.0)
                stream.append((gap, seg, sof, chan))
                n += 1
        streams.append(stream)
    return streams


def crowded_records(case):
    # Allow at most two records in any eight core cycles across the lanes
    stamps = sorted((cycle, lane, n) for lane in range(LANES)
                    for cycle, n in record_pixels(case.lanes[lane]))
    crowded = set()
    for i, (cycle, lane, n) in enumerate(stamps):
        close = [s for s in stamps[i:i + 3] if s[0] < cycle + 8]
        if len(close) > 2:
            crowded |= {(s[1], s[2]) for s in close}
    return crowded


def record_pixels(lane):
    cycles = [d[0] for d in lane.decisions]
    index = {cycle: n for n, cycle in enumerate(cycles)}
    return [(cycle, index[cycle]) for cycle, _ in lane.records]


# Case solve

def case_solve(seed=23):
    case = Case("solve")
    rng = random.Random(seed)
    signature = (0x4000, 0x1000, 0xF800)

    # In learn mode every selected pixel updates, which is every other pixel with
    # fewer than six multipliers. The flush count is set so a flush follows every
    # 256 pixels and leaves each solve about 180 cycles beyond the 72 it may take.
    # Every write-back finds the queue empty, none merges, SOLVES counts every positive
    # definite write-back, and the last result is the solve of the final idle write-back.
    flush = 256 if BUILT_MULTIPLIERS >= 6 else 128
    case.configure(rate=5, flush=flush, idle=16, cov_init=256, signature=signature,
                   init_weights=(0, 0, 0, 0), init_thr=0xFFFF)
    case.start(enables=0x1, learn=0x1, solver=1)
    case.reset_models()
    lane = case.lanes[0]
    solutions = []

    def solve_now(number, writeback):
        case.top.solve_next()
        if case.top.results[number] is not None:
            solutions.append((writeback[0], case.top.results[number][1]))
            case.top.deliver(number)

    lane.listeners.append(solve_now)

    # Background with I near 1000 and correlated polarization terms
    stream = []
    for n in range(1500):
        base = rng.gauss(250, 4.0)
        qa = rng.gauss(6, 5.0)
        qb = 0.5 * qa + rng.gauss(-4, 4.0)
        ap, an, bp, bn = base + qa / 2, base - qa / 2, base + 1 + qb / 2, base - 1 - qb / 2
        chan = channel_word(*[clamp(int(round(v + rng.gauss(0, 1.5))), 0, 4095) for v in (ap, an, bp, bn)])
        gap = rng.randint(1, 12) if n % 97 == 96 else 0
        stream.append((gap, 0x5A, 1 if n == 0 else 0, chan))
    case.pixels[0] = stream
    case.run()

    # Keep every decision clear of the threshold under any weights it can meet
    words = [(-1, weight_word(0, 0, 0, 0, 0xFFFF))] + [(c, weight_word(*s, 0xFFFF)) for c, s in solutions]
    largest = largest_score(lane, stream, words)
    if largest >= 0xFFFF // 4 or lane.records:
        raise RuntimeError("solve case decisions are too close to the threshold")
    if case.top.counters[0]["WB_MERGES"] or case.top.counters[0]["WB_DROPS"]:
        raise RuntimeError("solve case write-backs must find the queue empty")

    # Space the write-backs so that each one is solved and written before the next
    # forms, so no merge can occur while the solver keeps its 72-cycle bound
    formed = [w[0] for w in lane.writebacks]
    spacing = min(later - earlier for earlier, later in zip(formed, formed[1:]))
    if spacing < 2 * WRITEBACK_TO_WEIGHTS:
        raise RuntimeError("solve case write-backs only %d cycles apart" % spacing)
    print("solve: write-backs at least %d cycles apart" % spacing)
    case.check_counters(0, ("WB_COUNT", "WB_MERGES", "WB_DROPS", "SOLVES", "NPD", "CAND_COUNT",
                            "LAST_SEG", "LAST_W01", "LAST_W2"))
    print("solve: write-backs %s" % [(w[0], w[3]) for w in lane.writebacks])
    print("solve: results %s" % solutions)
    print("solve: largest score %.1f sigma^2 under any weights a pixel can meet" % (largest / 256))
    describe(case)
    return case


def largest_score(lane, stream, words):
    # Score every pixel with the reference mean it used and each result whose
    # write-back came early enough to reach it, however slow the solver is
    largest = 0
    cycle = -1
    for gap, seg, sof, chan in stream:
        cycle += gap + 1
        feature = features(chan)
        reference = lane.reference_means(seg, cycle + 3)
        deviation = tuple(feature[i] - reference[i] for i in range(3))
        for stamp, word in words:
            if stamp <= cycle + 1:
                largest = max(largest, project(word, deviation)[1])
    return largest


def describe(case):
    for n, lane in enumerate(case.lanes):
        if not case.pixels[n]:
            continue
        causes = {}
        for writeback in lane.writebacks:
            causes[writeback[3]] = causes.get(writeback[3], 0) + 1
        counters = case.top.counters[n]
        print("%s lane %d: %d pixels, %d records, write-backs %s, merges %d, drops %d"
              % (case.name, n, len(case.pixels[n]), len(lane.records), causes,
                 counters["WB_MERGES"], counters["WB_DROPS"]))


README = """Generated test cases
====================

The directories here are written by ``model/gen_cases.py`` from the reference
model and are replayed by the top-level testbench. Do not edit them by hand. To
regenerate them, run this from the repository root::

    python3 model/gen_cases.py

Each case holds ``apb.hex`` (register writes and waits done after reset),
``laneN_pix.hex`` (pixels with their gaps), ``laneN_rec.hex`` (the expected
records of lane N in order) and ``final.hex`` (registers read back at the end).
Every file holds one hexadecimal word a line and ends with a line of all F.

``runs``
    All four lanes with the solver stopped. Segment runs of 1 to 31 pixels,
    returns to a segment just left, gaps of up to 20 cycles, a flush every 6
    updating pixels, segment changes that find the entry clean and write
    nothing back, idle gaps on both sides of the idle write-back, learn mode
    on lane 2, and queues that overflow on lanes 1 and 3, in some cycles on
    both lanes at once, each lane replacing from its own LFSR. Records are
    kept at most two in any eight cycles, so the check assumes ``out_ready``
    stays high.

``solve``
    Lane 0 alone in learn mode on one segment with the solver running. The
    check reads the lane's last solved weights and the solve counts. The
    write-backs form at least 144 cycles apart, so each one is solved and
    written before the next and none can merge in the queue.
"""


CASES = {"runs": lambda checked=True: case_runs(checked=checked), "solve": lambda checked=True: case_solve()}


def compare(directory, cases=tuple(CASES)):
    # Return the files that differ from a fresh generation. Leave out the coverage checks of the
    # runs case, so that a changed model still gives files to compare. Generation applies them.
    mismatches = []
    for name in cases:
        for file_name, text in CASES[name](checked=False).files().items():
            path = os.path.join(directory, name, file_name)
            if not os.path.exists(path):
                mismatches.append(os.path.join(name, file_name))
                continue
            with open(path) as handle:
                if handle.read() != text:
                    mismatches.append(os.path.join(name, file_name))
    return mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    for build in (case_runs, case_solve):
        print("generating %s" % build.__name__[5:], flush=True)
        build().save(arguments.output)
    with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
        handle.write(README)
    print("wrote %s" % os.path.join(arguments.output, "README.rst"))


if __name__ == "__main__":
    main()
