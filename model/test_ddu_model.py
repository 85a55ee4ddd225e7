# Tours-DDU reference model tests

import math
import os
import random
import sys
import time
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ddu_model import (BUILT_MULTIPLIERS, COUNT_MAX, ENTRY_INDEX, LANES, LFSR_RESET, PACK_LFSR_RESET, Lane, Top,
                       channel_word, clamp, cov_matrix, cov_values, features, forget,
                       init_cov_word, lfsr_next, make_word, merge_weight, outer_products,
                       pack_cov, project, record_fields, rsqrt_table, solve, solve_float,
                       solver_terms, unpack_cov, update_entry, weight_word, weights_true,
                       wide_of, word_fields)

TRACKING_LIMIT = 0.03
RATE_LOW = 5
RATE_HIGH = 12
NOISE_LEVELS = (10.0, 30.0, 100.0)

# A write-back that is not positive definite leaves the old weights, so a few are tolerated
NPD_LIMIT = 0.02

# A repeated row of ten 8-pixel segments and a long run, with six replacements a row
ROWS = 20000
ROW_SEGMENTS = 10
ROW_REPLACEMENTS = 6
ROW_SURVIVAL = 0.75 ** ROW_REPLACEMENTS

# Allow 0.17 against (3/4)^6 = 0.178, about three standard deviations of 20,000 independent rows
ROW_RENEWAL_LIMIT = 0.17


def report(text):
    print("  " + text, flush=True)


def replacement_step(state):
    # Step the replacement LFSR twice in one, as the queue's replacement rule gives it
    first = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    second = ((state >> 14) ^ (state >> 12) ^ (state >> 11) ^ (state >> 9)) & 1
    return ((state << 2) & 0xFFFF) | first << 1 | second


# Figure checks

def relative_error(measured, expected):
    return (measured - expected) / expected


def figure_check(name, measured, expected, limit):
    # Return the verdict and its line, so that a test can both print and assert it
    error = relative_error(measured, expected)
    passed = abs(error) <= limit
    line = "%s: measured %.4g, expected %.4g, error %+.2f%% (limit %.1f%%) %s" % (
        name, measured, expected, 100 * error, 100 * limit, "pass" if passed else "FAIL")
    return passed, line


def tracking_check(average, truth, limit=TRACKING_LIMIT):
    errors = entry_errors(average, truth)
    worst = max(abs(e) for e in errors)
    return worst <= limit, worst, errors


# Background generator

def cholesky(matrix):
    lower = [[0.0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(i + 1):
            rest = matrix[i][j] - sum(lower[i][n] * lower[j][n] for n in range(j))
            lower[i][j] = math.sqrt(rest) if i == j else rest / lower[j][j]
    return lower


def covariance(sigma, correlation):
    return [[sigma[i] * sigma[j] * (1.0 if i == j else correlation[i + j - 1]) for j in range(3)]
            for i in range(3)]


def background(rng, mean, matrix):
    lower = cholesky(matrix)
    gauss = rng.gauss
    while True:
        z0, z1, z2 = gauss(0.0, 1.0), gauss(0.0, 1.0), gauss(0.0, 1.0)
        f = [mean[i] + lower[i][0] * z0 + lower[i][1] * z1 + lower[i][2] * z2 for i in range(3)]
        quarter = f[0] / 4
        channels = [quarter + f[1] / 2, quarter - f[1] / 2, quarter + f[2] / 2, quarter - f[2] / 2]
        yield channel_word(*[clamp(int(round(c)), 0, 4095) for c in channels])


def common_mode(rng, levels, gain_sigma, noise):
    gauss = rng.gauss
    while True:
        gain = gauss(1.0, gain_sigma)
        yield channel_word(*[clamp(int(round(level * gain + gauss(0.0, noise))), 0, 4095)
                             for level in levels])


def feature_truth(matrix):
    # Add the rounding of four channels to integers (variances 4/12, 2/12, 2/12)
    rounding = (4 / 12, 2 / 12, 2 / 12)
    return [matrix[i][j] + (rounding[i] if i == j else 0.0) for i, j in ENTRY_INDEX]


def entry_errors(estimate, truth):
    return [(estimate[n] - truth[n]) / math.sqrt(truth[ENTRY_INDEX[n][0]] * truth[ENTRY_INDEX[n][1]])
            for n in range(6)]


def short_runs(lane, rng, sources, count, on_pixel=None, segments=2):
    # Feed runs of 1 to 8 pixels of segment 1, each followed by one pixel of segment 2, so the
    # entry of segment 1 is packed and unpacked on every run. With three segments in rotation,
    # runs of 1 to 8 pixels of segments 2 and 3 follow instead.
    cycle = lane.last_accept if lane.last_accept is not None else 0
    fed = 0
    while fed < count:
        for _ in range(rng.randint(1, 8)):
            chan = next(sources[0])
            cycle += 1
            lane.pixel(cycle, 1, 0, chan)
            fed += 1
            if on_pixel:
                on_pixel(chan)
        if segments == 2:
            cycle += 1
            lane.pixel(cycle, 2, 0, next(sources[1]))
            continue
        for other in (2, 3):
            for _ in range(rng.randint(1, 8)):
                cycle += 1
                lane.pixel(cycle, other, 0, next(sources[1]))
    return fed


def new_tracking_lane(rate):
    lane = Lane()
    lane.rate = rate
    lane.flush_pixels = 64
    lane.idle_cycles = 16
    lane.cov_init = 256
    lane.initialize()
    return lane


def track_step(rate, sigma, window_constants=32, seed=1, shortest_window=80000, segments=2):
    rng = random.Random(seed)
    lane = new_tracking_lane(rate)

    # Step the gain by 1.5 and change the correlations
    before = covariance((sigma, 0.7 * sigma, 0.7 * sigma), (0.3, 0.0, 0.1))
    after = covariance((1.5 * sigma, 1.05 * sigma, 1.05 * sigma), (-0.2, 0.15, 0.3))
    mean = (2000, 30, -20)
    other = background(rng, (1500, -10, 10), before)

    constant = 1 << rate
    settle = max(10 * constant, 2000)
    window = max(window_constants * constant, shortest_window)
    samples = []
    data = [0.0] * 6

    def collect(number, writeback):
        if writeback[1] == 1 and lane.pixel_count > 2 * settle:
            samples.append((lane.pixel_count, cov_values(writeback[2])[0]))

    def accumulate(chan):
        f = features(chan)
        d = (f[0] - mean[0], f[1] - mean[1], f[2] - mean[2])
        for n, (i, j) in enumerate(ENTRY_INDEX):
            data[n] += d[i] * d[j]

    short_runs(lane, rng, (background(rng, mean, before), other), settle, segments=segments)
    lane.listeners.append(collect)
    short_runs(lane, rng, (background(rng, mean, after), other), settle, segments=segments)
    fed = short_runs(lane, rng, (background(rng, mean, after), other), window, accumulate, segments=segments)

    truth = feature_truth(after)
    average = [sum(s[1][n] for s in samples) / len(samples) for n in range(6)]
    quarters = []
    start = samples[0][0]
    span = (samples[-1][0] - start) / 4
    for q in range(4):
        part = [s[1] for s in samples if start + q * span <= s[0] < start + (q + 1) * span + (q == 3)]
        quarters.append(max(abs(e) for e in entry_errors(
            [sum(p[n] for p in part) / len(part) for n in range(6)], truth)))
    # Estimate the standard error of the window average from eight batches
    batches = []
    size = len(samples) // 8
    for b in range(8):
        part = [s[1] for s in samples[b * size:(b + 1) * size]]
        batches.append(entry_errors([sum(p[n] for p in part) / len(part) for n in range(6)], truth))
    standard_error = [math.sqrt(sum((batch[n] - sum(x[n] for x in batches) / 8) ** 2 for batch in batches) / 7 / 8)
                      for n in range(6)]
    empirical = [value / fed for value in data]
    spread = [math.sqrt(sum((s[1][n] - truth[n]) ** 2 for s in samples) / len(samples)) / truth[n]
              for n in range(3)]
    return {"average": average, "truth": truth, "spread": spread, "quarters": quarters,
            "data_errors": entry_errors(empirical, truth), "writebacks": len(samples),
            "standard_error": standard_error,
            "pixels": lane.pixel_count}


def format_errors(errors):
    return " ".join("%+.2f%%" % (100 * e) for e in errors)


class Started(unittest.TestCase):
    def setUp(self):
        self.started = time.time()
        print("", flush=True)

    def tearDown(self):
        report("took %.1f s" % (time.time() - self.started))


class PackTests(Started):
    def test_lfsr_period(self):
        report("check both LFSRs run through all 65535 non-zero states")
        for name, reset in (("update", LFSR_RESET), ("pack", PACK_LFSR_RESET)):
            state = reset
            for step in range(1, 70000):
                state = lfsr_next(state)
                if state == reset:
                    break
            report("%s LFSR from %04X: period %d" % (name, reset, step))
            self.assertEqual(step, 65535)

    def test_pack_exponent_zero(self):
        report("check fi = 0 keeps the mantissas exact without dither and clamps with it")
        wide = [255 * 16 + 15, 16 * 16 + 7, 0, 127 * 32 + 31, -128 * 32, -32]
        means = ((8191 << 5) + 31, (4095 << 4) + 15, -4096 << 4)
        exponents, mantissas, packed = word_fields(pack_cov(wide, means, 0))
        report("dither 0: exponents %s mantissas %s means %s" % (exponents, mantissas, packed))
        self.assertEqual(exponents, (0, 0, 0))
        self.assertEqual(mantissas, [255, 16, 0, 127, -128, -1])
        self.assertEqual(packed, (8191, 4095, -4096))
        exponents, mantissas, packed = word_fields(pack_cov(wide, means, 0xFFFF))
        report("dither FFFF: exponents %s mantissas %s means %s" % (exponents, mantissas, packed))
        self.assertEqual(mantissas, [255, 17, 0, 127, -128, -1])
        self.assertEqual(packed, (8191, 4095, -4096))
        cov, back = unpack_cov(make_word((0, 0, 0), [255, 16, 0, 127, -128, -1], (8191, 4095, -4096)))
        self.assertEqual(cov, [4080, 256, 0, 4064, -4096, -32])
        self.assertEqual(back, [8191 << 5, 4095 << 4, -4096 << 4])
        report("unpack gives %s and means %s" % (cov, back))

    def test_pack_exponent_seven(self):
        report("check the top of the wide range packs at fi = 7 and clamps")
        top = (1 << 28) - 1
        wide = [top, 255 << 18, 1 << 17, -(1 << 27), (1 << 27) - 1, 0]
        exponents, mantissas, _ = word_fields(pack_cov(wide, (0, 0, 0), 0xFFFF))
        report("wide %s -> exponents %s mantissas %s" % (wide, exponents, mantissas))
        self.assertEqual(exponents, (7, 7, 3))
        self.assertEqual(mantissas[:3], [255, 255, 128])
        self.assertEqual(mantissas[3:5], [-128, 127])

        # Pack with P[18:0] = {3'b000, P}: bits above 15 are zero
        value = (1 << 19) - 0x10000
        exponents, mantissas, _ = word_fields(pack_cov([top, top, 0, value, 0, 0], (0, 0, 0), 0xFFFF))
        report("off-diagonal %d at shift 19 with P = FFFF packs to %d (a 19-bit dither would give 1)"
               % (value, mantissas[3]))
        self.assertEqual(mantissas[3], 0)

    def test_pack_exponent_choice(self):
        report("check each feature takes the smallest exponent at which its diagonal fits")
        cases = [(255 * 16 + 15, 0), (256 * 16, 1), (1023 * 16 + 15, 1), (1024 * 16, 2),
                 (255 << 16, 6), ((255 << 16) + (1 << 16), 7), ((1 << 28) - 1, 7), (0, 0)]
        for value, exponent in cases:
            exponents = word_fields(pack_cov([value, 0, value, 0, 0, 0], (0, 0, 0), 0))[0]
            self.assertEqual(exponents, (exponent, 0, exponent), value)
        report("%d cases match, exponents chosen per feature" % len(cases))
        exponents = word_fields(pack_cov([25636 * 16, 82 * 16, 34 * 16, 0, 0, 0], (0, 0, 0), 0))[0]
        report("C = diag(25636, 82, 34) packs with exponents %s" % (exponents,))
        self.assertEqual(exponents, (4, 0, 0))

    def test_pack_dither_unbiased(self):
        report("check the dithered pack is unbiased over the pack LFSR sequence")
        state = PACK_LFSR_RESET
        totals = [0, 0, 0]
        count = 20000
        wide = [100003 * 16 + 5, 0, 77 * 16 + 9, -(5000 * 16 + 3), 0, 0]
        means = (1234 * 16 + 11, -(567 * 16 + 7), 0)
        for _ in range(count):
            cov, mean = cov_values(pack_cov(wide, means, state))
            totals[0] += cov[0]
            totals[1] += cov[3]
            totals[2] += mean[0]
            state = lfsr_next(state)
        expected = (wide[0] / 16, wide[3] / 16, means[0] / 16)
        for n, name in enumerate(("C00 at f0 = 8", "C01 at shift 9", "mean I")):
            error = totals[n] / count - expected[n]
            report("%s: mean of packed %.2f, wide value %.4f, bias %+.2f counts"
                   % (name, totals[n] / count, expected[n], error))
        self.assertLess(abs(totals[0] / count - expected[0]), 40)
        self.assertLess(abs(totals[1] / count - expected[1]), 10)
        self.assertLess(abs(totals[2] / count - expected[2]), 0.05)

    def test_init_word(self):
        report("check the initialized word for several diagonal values")
        for value, expected in ((0x100, 256), (1000, 1000), (0xFFFF, 65280)):
            cov, means = cov_values(init_cov_word(value))
            self.assertEqual(cov, [expected] * 3 + [0] * 3)
            self.assertEqual(means, (0, 0, 0))
        report("0x100, 1000 and 0xFFFF unpack to 256, 1000 and 65280, means 0")

    def test_pack_lfsr_steps(self):
        report("check the pack LFSR starts at 1D0F, steps once per write-back and not at init")
        lane = Lane()
        lane.rate = 4
        lane.flush_pixels = 3
        lane.idle_cycles = 16
        lane.initialize()
        self.assertEqual(lane.pack_lfsr, PACK_LFSR_RESET)
        words = []

        def expected_word(number, writeback):
            entry = lane.active
            words.append((writeback[2], entry.cov[:], entry.means[:]))

        states = [PACK_LFSR_RESET]
        lane.listeners.append(expected_word)
        rng = random.Random(5)
        for cycle in range(9):
            lane.pixel(cycle, 1, 0, channel_word(*[rng.randint(0, 4095) for _ in range(4)]))
        for _ in range(len(words)):
            states.append(lfsr_next(states[-1]))
        for n, (word, cov, means) in enumerate(words):
            self.assertEqual(word, pack_cov(cov, means, states[n]))
        self.assertEqual(lane.pack_lfsr, states[len(words)])
        report("%d flush write-backs packed with %s" % (len(words), " ".join("%04X" % s for s in states[:3])))
        lane.cov_init = 300
        lane.initialize()
        self.assertEqual(lane.pack_lfsr, PACK_LFSR_RESET)
        report("initialization resets it to 1D0F")


class DitherTests(Started):
    def test_dither_prevents_stall(self):
        report("check p = 1000 +- 100 from C = 0 stalls without dither and tracks with it")
        for rate in (10, 12):
            rng = random.Random(rate)
            plain = 0
            steady = 0
            dithered = 0
            state = LFSR_RESET
            steps = 40 << rate
            total = 0.0
            for step in range(steps):
                target = rng.randint(900, 1100) << 4
                plain = forget(plain, target, 0, rate)
                steady = forget(steady, 1000 << 4, 0, rate)
                dithered = forget(dithered, target, state & ((1 << rate) - 1), rate)
                state = lfsr_next(state)
                if step >= steps // 2:
                    total += dithered
            average = total / (steps - steps // 2) / 16
            report("k = %d, %d updates: without dither C stops at %.2f (constant p = 1000: %.2f), "
                   "with dither mean C = %.2f (%+.2f%%)"
                   % (rate, steps, plain / 16, steady / 16, average, (average - 1000) / 10))
            self.assertLessEqual(steady / 16, 1001 - (1 << (rate - 4)))
            self.assertLess(plain / 16, 1000 * (1 - TRACKING_LIMIT))
            self.assertLess(abs(average - 1000), 5)
        report("without dither a truncated update stops 2^(k-4) below a constant target")


class TrackingTests(Started):
    def check_tracking(self, rate, sigma, segments=2):
        result = track_step(rate, sigma, segments=segments)
        passed, worst, errors = tracking_check(result["average"], result["truth"])
        report("k = %d, noise %.0f counts (after the step sigma I %.0f, Qa and Qb %.1f), %d pixels, "
               "%d write-backs averaged" % (rate, sigma, 1.5 * sigma, 1.05 * sigma, result["pixels"],
                                            result["writebacks"]))
        report("  true     %s" % " ".join("%.1f" % v for v in result["truth"]))
        report("  tracked  %s" % " ".join("%.1f" % v for v in result["average"]))
        report("  error    %s (00 11 22 01 02 12, off-diagonals over sqrt(Cii Cjj))" % format_errors(errors))
        report("  standard error %s (from eight batches)"
               % " ".join("%.2f%%" % (100 * e) for e in result["standard_error"]))
        report("  window quarters, worst entry: %s" % " ".join("%.2f%%" % (100 * q) for q in result["quarters"]))
        report("  sample covariance of the fed pixels: %s" % format_errors(result["data_errors"]))
        report("  rms deviation of single write-backs, diagonals: %s"
               % " ".join("%.1f%%" % (100 * v) for v in result["spread"]))
        report("  worst %.2f%% against the limit %.0f%%: %s"
               % (100 * worst, 100 * TRACKING_LIMIT, "pass" if passed else "FAIL"))
        return passed

    def check_rate(self, rate, levels=NOISE_LEVELS):
        verdicts = {}
        for sigma in levels:
            verdicts[sigma] = self.check_tracking(rate, sigma)
        report("k = %d: %s" % (rate, ", ".join("%.0f counts %s" % (s, "pass" if v else "FAIL")
                                               for s, v in verdicts.items())))
        for sigma, passed in verdicts.items():
            with self.subTest(noise=sigma):
                self.assertTrue(passed)

    def test_tracking_low_rate(self):
        report("check a step in covariance is tracked within 3%% at k = %d with short runs" % RATE_LOW)
        self.check_rate(RATE_LOW)

    def test_tracking_high_rate(self):
        report("check a step in covariance is tracked within 3%% at k = %d with short runs" % RATE_HIGH)
        self.check_rate(RATE_HIGH, NOISE_LEVELS[1:])

    def test_tracking_high_rate_low_noise(self):
        report("check a step in covariance is tracked within 3%% at k = %d with short runs" % RATE_HIGH)
        self.assertTrue(self.check_tracking(RATE_HIGH, NOISE_LEVELS[0]))

    @unittest.expectedFailure
    def test_tracking_three_segments(self):
        """Listed miss: three segments in rotation at k = 12 and 10 counts track outside 3%.

        The kept entry holds only the segment that left last, so in a rotation of three
        segments every reload comes from the stored word, whose requantized mean wanders.
        """
        report("check a step is tracked within 3%% at k = %d and 10 counts with three segments in rotation "
               "(listed miss)" % RATE_HIGH)
        self.assertTrue(self.check_tracking(RATE_HIGH, NOISE_LEVELS[0], segments=3))

    def test_reference_mean_walk(self):
        report("measure the reference mean error at k = 12 with short runs, with one and with two other segments")
        mean = (2000, 30, -20)
        sigma = 10.0
        matrix = covariance((1.5 * sigma, 1.05 * sigma, 1.05 * sigma), (-0.2, 0.15, 0.3))
        variance = [matrix[i][i] for i in range(3)]
        walks = {}
        for segments in (2, 3):
            rng = random.Random(1)
            lane = new_tracking_lane(RATE_HIGH)
            sources = (background(rng, mean, matrix), background(rng, (1500, -10, 10), matrix))
            short_runs(lane, rng, sources, 12 << RATE_HIGH, segments=segments)
            log = []
            lane.listeners.append(lambda number, writeback: log.append(cov_values(writeback[2])[1])
                                  if writeback[1] == 1 else None)
            short_runs(lane, rng, sources, 20000, segments=segments)
            rms = [math.sqrt(sum((m[i] - mean[i]) ** 2 for m in log) / len(log)) for i in range(3)]
            walks[segments] = rms[0]
            report("%d segments: rms error of the packed reference mean I %.2f, Qa %.2f, Qb %.2f counts, "
                   "adding %s to the diagonals; %d of %d loads from the kept entry"
                   % (segments, *rms, " ".join("%+.2f%%" % (100 * rms[i] ** 2 / variance[i]) for i in range(3)),
                      lane.victim_loads, lane.loads))
        self.assertLess(walks[2], 1.5)
        self.assertGreater(walks[3], 2 * walks[2])

    def test_tracking_below_range(self):
        report("check k = 3 and 4 are biased by the noise of the reference mean, about 1/(2^(k+1) - 1)")
        for rate in (3, 4):
            result = track_step(rate, 30.0, shortest_window=40000)
            errors = entry_errors(result["average"], result["truth"])
            diagonal = sum(errors[:3]) / 3
            expected = 1 / ((2 << rate) - 1)
            report("k = %d: diagonal bias %+.2f%%, expected %+.2f%%" % (rate, 100 * diagonal, 100 * expected))
            self.assertLess(abs(diagonal - expected), 0.015)
        self.assertGreater(diagonal, 0.02)

    def test_mean_removed(self):
        report("check the background mean is removed: I = 1000 sigma 10, Qa and Qb 0 sigma 10, s = (1, 0, 0)")
        rng = random.Random(7)
        lane = Lane()
        lane.rate = 8
        lane.flush_pixels = 256
        lane.learn = True
        lane.cov_init = 256
        lane.initialize()
        truth = [[100.0, 0.0, 0.0], [0.0, 100.0, 0.0], [0.0, 0.0, 100.0]]
        expected = feature_truth(truth)
        source = background(rng, (1000, 0, 0), truth)
        cycle = 0
        for _ in range(40000):
            cycle += 1
            lane.pixel(cycle, 3, 0, next(source))
        first = cov_values(lane.writebacks[0][2])
        report("first write-back C00 = %d, C11 = %d, mean I %d (before the mean is known)"
               % (first[0][0], first[0][1], first[1][0]))
        settled = [cov_values(w[2])[0] for w in lane.writebacks[len(lane.writebacks) // 3:]]
        average = [sum(c[n] for c in settled) / len(settled) for n in range(6)]
        report("k = %d, one segment, flush every 256 pixels, %d write-backs averaged: C = %s"
               % (lane.rate, len(settled), " ".join("%.1f" % v for v in average)))
        verdicts = []
        for n in range(3):
            verdicts.append(figure_check("C%d%d" % (n, n), average[n], expected[n], TRACKING_LIMIT))
            report(verdicts[-1][1])

        # Solve the last write-back with s = (1, 0, 0) and predict its scores
        word = lane.writebacks[-1][2]
        solution = solve(word, (0x4000, 0, 0))
        w = weights_true(solution)
        matrix = cov_matrix(expected)
        predicted = sum(w[i] * matrix[i][j] * w[j] for i in range(3) for j in range(3))
        report("last write-back %s solved: W = %d %d %d, wexp %d, w0 = %.5f per count (exact 1/sqrt(C00) %.5f)"
               % (cov_values(word)[0], *solution, w[0], 1 / math.sqrt(expected[0])))
        lane.learn = False
        lane.write_weight(cycle, 3, weight_word(*solution, 25 * 256), 0b1111)
        lane.keep_decisions = True
        scores = [[], []]
        for n in range(20000):
            chan = next(source)
            defect = n % 50 == 49
            if defect:
                ap, an, bp, bn = [(chan >> (12 * i)) & 0xFFF for i in range(4)]
                chan = channel_word(ap + 25, an + 25, bp + 25, bn + 25)
            cycle += 1
            lane.pixel(cycle, 3, 0, chan)
            if n > 100:
                scores[defect].append(lane.decisions[-1][3] / 256)
        background_score = sum(scores[0]) / len(scores[0])
        defect_score = sum(scores[1]) / len(scores[1])
        report("%d background pixels, %d defects of +100 counts on I (threshold 25 sigma^2, "
               "so defects do not update)" % (len(scores[0]), len(scores[1])))
        report("scores predicted from the solved weights: background %.3f, defect %.1f"
               % (predicted, predicted + (100 * w[0]) ** 2))
        verdicts.append(figure_check("background mean score", background_score, 1.0, 0.1))
        report(verdicts[-1][1])
        verdicts.append(figure_check("10-sigma defect mean score (1 + 10^2)", defect_score, 101.0, 0.1))
        report(verdicts[-1][1])
        verdicts.append(figure_check("background score against its prediction", background_score, predicted, 0.05))
        report(verdicts[-1][1])
        for passed, line in verdicts:
            self.assertTrue(passed, line)


class CommonModeTests(Started):
    LEVELS = (2200, 1800, 2100, 1900)

    def test_common_mode_gain_noise(self):
        report("check common gain noise of 2%% with 3 counts independent noise on channels %s" % (self.LEVELS,))
        gain = 0.02
        noise = 3.0
        i_level = sum(self.LEVELS)
        qa = self.LEVELS[0] - self.LEVELS[1]
        qb = self.LEVELS[2] - self.LEVELS[3]
        g2 = gain * gain
        truth = [i_level ** 2 * g2 + 4 * noise ** 2 + 4 / 12, qa ** 2 * g2 + 2 * noise ** 2 + 2 / 12,
                 qb ** 2 * g2 + 2 * noise ** 2 + 2 / 12, i_level * qa * g2, i_level * qb * g2, qa * qb * g2]
        report("true covariance %s" % " ".join("%.1f" % v for v in truth))
        correlation = [truth[n] / math.sqrt(truth[i] * truth[j]) for n, (i, j) in enumerate(ENTRY_INDEX)][3:]
        report("correlations 01 02 12: %s" % " ".join("%.3f" % v for v in correlation))
        rates = {}
        for rate, count in ((5, 20000), (8, 20000), (12, 40000)):
            rng = random.Random(rate)
            lane = new_tracking_lane(rate)
            sources = (common_mode(rng, self.LEVELS, gain, noise),
                       common_mode(rng, (1000, 1000, 1000, 1000), gain, noise))
            settle = max(10 << rate, 2000)
            short_runs(lane, rng, sources, settle)
            start = len(lane.writebacks)
            short_runs(lane, rng, sources, count)
            words = [w[2] for w in lane.writebacks[start:] if w[1] == 1]
            failed = sum(1 for word in words if solve(word, (0x4000, 0x1000, -0x800)) is None)
            single = sum(1 for word in words if not single_exponent_definite(word))
            exponents = {}
            for word in words:
                key = word_fields(word)[0]
                exponents[key] = exponents.get(key, 0) + 1
            average = [sum(cov_values(word)[0][n] for word in words) / len(words) for n in range(6)]
            errors = entry_errors(average, truth)
            report("k = %d: %d write-backs of the segment, not positive definite %d (%.2f%%), exponents %s"
                   % (rate, len(words), failed, 100 * failed / len(words), exponents))
            report("  average error %s, worst %.2f%%" % (format_errors(errors), 100 * max(abs(e) for e in errors)))
            report("  the same entries requantized to a single exponent with 9-bit mantissas: %.1f%% not "
                   "positive definite" % (100 * single / len(words)))
            rates[rate] = failed / len(words)
        for rate, fraction in rates.items():
            with self.subTest(rate=rate):
                self.assertLess(fraction, NPD_LIMIT)


def single_exponent_definite(word):
    # Requantize to one exponent for all six entries, 9-bit mantissas, for comparison
    cov = cov_values(word)[0]
    for exponent in range(16):
        if all((cov[n] >> exponent) <= 511 for n in range(3)) and \
           all(-256 <= (cov[n] >> exponent) <= 255 for n in range(3, 6)):
            break
    c = cov_matrix([value >> exponent for value in cov])
    a22 = c[0][0] * c[1][1] - c[0][1] ** 2
    det = (c[0][0] * (c[1][1] * c[2][2] - c[1][2] ** 2) - c[0][1] * (c[0][1] * c[2][2] - c[1][2] * c[0][2])
           + c[0][2] * (c[0][1] * c[1][2] - c[1][1] * c[0][2]))
    return c[0][0] > 0 and a22 > 0 and det > 0


class SolverTests(Started):
    SIGNATURES = ((0x4000, 0, 0), (0x2000, 0x2000, -0x1000), (1, -3, 2), (-0x7FFF, 0x7FFF, 0x7FFF))

    def check(self, word, signature):
        stored = cov_values(word)[0]
        solution = solve(word, signature)
        exact = solve_float(cov_matrix([float(v) for v in stored]), signature)
        fixed = weights_true(solution)
        norm = math.sqrt(sum(v * v for v in exact))
        error = math.sqrt(sum((fixed[i] - exact[i]) ** 2 for i in range(3))) / norm
        return solution, error

    def test_known_matrices(self):
        report("check solved weights against floating point, relative error of the weight vector under 0.1%")
        matrices = [
            [100, 100, 100, 0, 0, 0],
            [400, 196, 196, 84, 0, 19],
            [40000, 22050, 22050, -6300, 4410, 6615],
            [900000, 30000, 5000, 100000, -20000, 1000],
            [37, 25, 16, 10, -5, 3],
            [5000, 4900, 4000, 4800, 3000, 3500],
            [25636, 82, 34, 1280, 640, 32],
        ]
        worst = 0.0
        for cov in matrices:
            word = pack_cov(wide_of(cov), (0, 0, 0), 0)
            errors = []
            for signature in self.SIGNATURES:
                solution, error = self.check(word, signature)
                errors.append(error)
                self.assertLess(error, 1e-3, (cov, signature))
            worst = max(worst, max(errors))
            report("C %s stored as %s, exponents %s: wexp %d, worst error %.5f%%"
                   % (cov, cov_values(word)[0], word_fields(word)[0], solution[3], 100 * max(errors)))
        report("worst relative error over %d cases %.5f%%" % (len(matrices) * len(self.SIGNATURES), 100 * worst))

    def test_top_of_range(self):
        report("check the weight rounding at the top of the entry range, where wexp stops at 7")
        word = make_word((7, 7, 6), [255, 255, 200, 60, -50, 0])
        worst = 0.0
        for signature in self.SIGNATURES:
            solution, error = self.check(word, signature)
            worst = max(worst, error)
            report("s %s: W %d %d %d wexp %d, error %.4f%%" % (signature, *solution, 100 * error))
        report("stored covariance %s" % cov_values(word)[0])
        self.assertLess(worst, 3e-3)

    def test_random_matrices(self):
        report("check 300 random positive definite matrices up to 4 10^6 against floating point")
        rng = random.Random(3)
        worst = 0.0
        count = 0
        spread = 0
        saturated = 0
        while count < 300:
            scales = [10 ** rng.uniform(0.5, 6.5) for _ in range(3)]
            rows = [[rng.gauss(0, 1) for _ in range(4)] for _ in range(3)]
            matrix = [[sum(rows[i][n] * rows[j][n] for n in range(4)) * math.sqrt(scales[i] * scales[j])
                       for j in range(3)] for i in range(3)]
            cov = [int(matrix[i][j]) for i, j in ENTRY_INDEX]
            if max(cov[:3]) >= 255 << 14:
                continue
            word = pack_cov(wide_of(cov), (0, 0, 0), 0)
            signature = tuple(rng.randint(-0x7FFF, 0x7FFF) for _ in range(3))
            if solve(word, signature) is None:
                continue

            # Leave out weights of 1 per count or more, which the word cannot hold
            exact = solve_float(cov_matrix([float(v) for v in cov_values(word)[0]]), signature)
            if max(abs(v) for v in exact) >= 16383 / 16384:
                saturated += 1
                continue
            _, error = self.check(word, signature)
            worst = max(worst, error)
            exponents = word_fields(word)[0]
            spread = max(spread, max(exponents) - min(exponents))
            count += 1
        report("worst relative error %.5f%%, largest exponent spread %d, %d saturated cases left out"
               % (100 * worst, spread, saturated))
        self.assertLess(worst, 1e-3)

    def test_not_positive_definite(self):
        report("check singular and indefinite matrices give no weights")
        cases = {"singular rank 2": ((0, 0, 0), [50, 50, 90, 20, 15, 30]),
                 "singular 2x2 minor": ((0, 0, 0), [100, 100, 200, 50, 50, 100]),
                 "zero": ((0, 0, 0), [0, 0, 0, 0, 0, 0]),
                 "indefinite": ((0, 0, 0), [100, 100, 100, 75, 0, 0]),
                 "negative determinant": ((0, 0, 0), [100, 100, 100, 45, 45, -45]),
                 "diagonal with a zero": ((0, 0, 0), [100, 0, 100, 0, 0, 0]),
                 "indefinite across exponents": ((4, 0, 0), [100, 82, 34, 127, 20, 16])}
        for name, (exponents, mantissas) in cases.items():
            word = make_word(exponents, mantissas)
            _, terms = solver_terms(word)
            self.assertIsNone(solve(word, (0x4000, 0x100, 0x100)), name)
            report("%s: c00 %d, a22 %d, det %d, no weights" % (name, terms[0], terms[6], terms[7]))
        report("a zero signature gives q = 0 and no weights")
        self.assertIsNone(solve(make_word((0, 0, 0), [100, 100, 100, 0, 0, 0]), (0, 0, 0)))

    def test_weight_exponent(self):
        report("check wexp is the finest exponent at which every weight fits")
        for variance, expected in ((100, 3), (10, 1), (1, 0), (4000000, 7), (10000, 6)):
            word = pack_cov(wide_of([variance] * 3 + [0] * 3), (0, 0, 0), 0)
            stored = cov_values(word)[0][0]
            solution = solve(word, (0x4000, 0, 0))
            report("C = %d I (stored %d): W0 = %d wexp %d (w0 = %.6f, exact %.6f)"
                   % (variance, stored, solution[0], solution[3], weights_true(solution)[0], 1 / math.sqrt(stored)))
            self.assertEqual(solution[3], expected)
        solution = solve(make_word((0, 0, 0), [1, 1, 1, 0, 0, 0]), (0x4000, 0, 0))
        self.assertEqual(solution[:2], (16383, 0))
        report("C = I saturates W0 at 16383 with wexp 0")

        # Per-feature exponents: a wide and a narrow feature use one wexp
        word = make_word((6, 0, 0), [250, 100, 100, 0, 0, 0])
        solution = solve(word, (0x4000, 0x4000, 0))
        exact = solve_float(cov_matrix([float(v) for v in cov_values(word)[0]]), (0x4000, 0x4000, 0))
        report("C = diag(1024000, 100, 100), s = (1, 1, 0): W %d %d %d wexp %d, w %s, exact %s"
               % (*solution, " ".join("%.6f" % v for v in weights_true(solution)),
                  " ".join("%.6f" % v for v in exact)))
        self.assertEqual(solution[3], 3)
        self.assertEqual(solution[2], 0)
        self.assertLess(abs(weights_true(solution)[1] - exact[1]) / exact[1], 1e-3)
        report("the narrow feature sets wexp, so the wide feature's weight keeps one significant bit")

    def test_signature_scaling(self):
        report("check t_i = s_i << (fmax - f_i) and S_i follow the exponents")
        word = make_word((3, 1, 0), [200, 150, 100, 30, -20, 10])
        _, terms = solver_terms(word)
        self.assertEqual(terms[0], 200)
        solution, error = self.check(word, (0x1000, -0x2000, 0x3000))
        report("exponents (3, 1, 0), c01 = %d: W %d %d %d wexp %d, error %.5f%%"
               % (2 * 30, *solution, 100 * error))
        self.assertLess(error, 1e-3)

    def test_table(self):
        report("check the reciprocal square root table (48 entries) comes from the table generator")
        import gen_solver_table
        table = rsqrt_table()
        self.assertEqual(len(table), 48)
        for i, value in enumerate(table, 16):
            middle = (2 * i + 1) << 25
            self.assertLess(abs(value - 2.0 ** 46 / math.sqrt(middle)), 1.0)
        self.assertEqual(table, [gen_solver_table.table_root(i) for i in range(16, 64)])
        self.assertEqual([gen_solver_table.table_square(i) for i in range(16, 64)],
                         [(value * value) >> 30 for value in table])
        report("roots within 1 of 2^46 / sqrt(M), squares equal to (y*y) >> 30")


class QueueTests(Started):
    def test_merge_and_append(self):
        report("check a queued segment is merged in place and others are appended")
        top = Top()
        for seg, word in ((5, 1), (6, 2), (5, 3), (7, 4)):
            top.writeback(0, seg, word)
        self.assertEqual(top.queues[0], [[5, 3], [6, 2], [7, 4]])
        self.assertEqual((top.counters[0]["WB_COUNT"], top.counters[0]["WB_MERGES"]), (4, 1))
        report("queue %s, 4 received, 1 merged" % top.queues[0])

    def test_replacement(self):
        report("check a full queue replaces the entry chosen by the LFSR")
        top = Top()
        for seg in (1, 2, 3, 4):
            top.writeback(1, seg, seg)
        state = LFSR_RESET
        expected = [[1, 1], [2, 2], [3, 3], [4, 4]]
        for seg in range(10, 30):
            expected[state & 3] = [seg, seg]
            state = replacement_step(state)
            self.assertEqual(top.writeback(1, seg, seg), "replace")
        self.assertEqual(top.queues[1], expected)
        self.assertEqual(top.lfsrs, [LFSR_RESET, state, LFSR_RESET, LFSR_RESET])
        self.assertEqual(top.counters[1]["WB_DROPS"], 20)
        report("after 20 replacements the queue is %s" % top.queues[1])
        self.assertEqual(top.writeback(1, expected[2][0], 99), "merge")
        report("a full queue still merges a queued segment")

    def test_lanes_in_one_cycle(self):
        report("check lanes replacing in one cycle each draw on their own LFSR")
        top = Top()
        arrivals = []
        for lane in range(LANES):
            for seg in range(4):
                arrivals.append((seg, lane, 0x10 * lane + seg, 0))

        # Lanes 3, 1 and 0 replace in cycle 20, lane 2 merges, listed out of order
        arrivals += [(21, 0, 0x98, 2), (20, 3, 0x99, 1), (20, 2, 0x21, 1), (20, 0, 0x99, 1), (20, 1, 0x99, 1)]
        outcomes = top.receive(arrivals)
        first = LFSR_RESET & 3
        second = replacement_step(LFSR_RESET) & 3
        report("outcomes in order %s" % [(c, l, o) for c, l, _, o in outcomes[16:]])
        self.assertEqual([(c, l, o) for c, l, _, o in outcomes[16:]],
                         [(20, 0, "replace"), (20, 1, "replace"), (20, 2, "merge"), (20, 3, "replace"),
                          (21, 0, "replace")])
        self.assertNotEqual(first, second)
        for lane in (0, 1, 3):
            self.assertEqual(top.queues[lane][first], [0x99, 1])
        self.assertEqual(top.queues[0][second], [0x98, 2])
        self.assertEqual(top.lfsrs, [replacement_step(replacement_step(LFSR_RESET)), replacement_step(LFSR_RESET),
                                     LFSR_RESET, replacement_step(LFSR_RESET)])
        self.assertEqual(top.same_cycle_replacements, 1)
        report("lanes 0, 1 and 3 replace slot %d in cycle 20, lane 0 slot %d in cycle 21" % (first, second))

    def test_per_lane_lfsr(self):
        report("check a lane's replacements leave the other lanes' LFSRs, and initialization keeps its own")
        top = Top()
        for lane in (1, 3):
            for seg in range(4):
                top.writeback(lane, seg, seg)
        state = LFSR_RESET
        for seg in range(10, 17):
            top.writeback(1, seg, seg)
            state = replacement_step(state)
        self.assertEqual(top.lfsrs, [LFSR_RESET, state, LFSR_RESET, LFSR_RESET])
        top.writeback(3, 20, 20)
        self.assertEqual(top.queues[3][LFSR_RESET & 3], [20, 20])
        report("after 7 replacements on lane 1 (LFSR %04X), lane 3 still replaces slot %d"
               % (state, LFSR_RESET & 3))
        top.initialize(1)
        for seg in range(30, 35):
            top.writeback(1, seg, seg)
        slot = state & 3
        self.assertEqual(top.queues[1][slot], [34, 34])
        self.assertEqual(top.lfsrs[1], replacement_step(state))
        report("after initializing lane 1 its next replacement takes slot %d from LFSR %04X" % (slot, state))

    def test_repeated_row_renewal(self):
        report("check each segment of a repeated row of %d 8-pixel segments and a long run is renewed in at "
               "least %.2f of %d rows, against (3/4)^%d = %.3f"
               % (ROW_SEGMENTS, ROW_RENEWAL_LIMIT, ROWS, ROW_REPLACEMENTS, ROW_SURVIVAL))
        top = Top()
        good = make_word((0, 0, 0), [100, 100, 100, 0, 0, 0])
        long_run = ROW_SEGMENTS + 1
        renewals = {seg: [] for seg in range(1, ROW_SEGMENTS + 1)}

        def turn():
            lane, _, _ = top.solve_next()
            return top.deliver(lane)[0]

        for row in range(ROWS):
            drops = top.counters[0]["WB_DROPS"]

            # Give the lane one turn, the fewest in a row, right after the long run's write-back, so
            # that the four entries queued at the first replacement meet every draw of the row
            top.writeback(0, long_run, good)
            renewed = [turn()]
            for seg in range(1, 5):
                top.writeback(0, seg, good)
            self.assertEqual([entry[0] for entry in top.queues[0]], [1, 2, 3, 4])
            for seg in range(5, ROW_SEGMENTS + 1):
                top.writeback(0, seg, good)
            self.assertEqual(top.counters[0]["WB_DROPS"] - drops, ROW_REPLACEMENTS)

            # Drain the queue during the long run
            while top.queues[0]:
                renewed.append(turn())
            for seg in renewed:
                if seg in renewals:
                    renewals[seg].append(row)
            if (row + 1) % 5000 == 0:
                report("%d rows, %d replacements" % (row + 1, top.counters[0]["WB_DROPS"]))

        shares = {}
        for seg, rows in renewals.items():
            shares[seg] = len(rows) / ROWS
            longest = max(b - a for a, b in zip([-1] + rows, rows + [ROWS]))
            report("segment %2d: renewed in %5d rows (%.3f), every %.1f rows on average, longest interval %d rows"
                   % (seg, len(rows), shares[seg], ROWS / max(len(rows), 1), longest))
        worst = min(shares, key=shares.get)
        passed = shares[worst] >= ROW_RENEWAL_LIMIT
        report("segments 1 to 4 take queue positions 0 to 3 before the first draw of every row")
        report("least renewed segment %d at %.3f against the limit %.2f: %s"
               % (worst, shares[worst], ROW_RENEWAL_LIMIT, "pass" if passed else "FAIL"))
        for seg, share in shares.items():
            with self.subTest(segment=seg):
                self.assertGreaterEqual(share, ROW_RENEWAL_LIMIT)

    def test_round_robin(self):
        report("check the solver serves lanes round robin, oldest entry first")
        top = Top()
        good = make_word((0, 0, 0), [100, 100, 100, 0, 0, 0])
        for lane, seg in ((0, 1), (0, 2), (1, 3), (3, 4)):
            top.writeback(lane, seg, good)
        order = []
        for _ in range(4):
            served = top.solve_next()
            order.append(served[:2])
            top.deliver(served[0])
        self.assertEqual(order, [(0, 1), (1, 3), (3, 4), (0, 2)])
        self.assertIsNone(top.solve_next())
        report("order %s" % order)
        top.writeback(2, 8, good)
        top.solve_next()
        top.writeback(2, 9, good)
        self.assertIsNone(top.solve_next())
        report("a lane with a waiting result is skipped")
        top.initialize(2)
        self.assertEqual((top.queues[2], top.results[2]), ([], None))
        report("initialization empties the lane's queue and result")


class LaneTests(Started):
    def new_lane(self, **settings):
        lane = Lane()
        lane.rate = 4
        lane.flush_pixels = 0
        lane.idle_cycles = 16
        for name, value in settings.items():
            setattr(lane, name, value)
        lane.initialize()
        return lane

    def test_reference_mean_timing(self):
        report("check a flush's means reach the pixel whose L4 cycle follows the formation cycle")
        lane = self.new_lane(flush_pixels=10, learn=True)
        lane.keep_decisions = True
        lane.set_weight(0, weight_word(8192, 0, 0, 0, 0xFFFF))
        chan = channel_word(300, 300, 300, 300)
        for cycle in range(20):
            lane.pixel(cycle, 0, 0, chan)
        flush = lane.writebacks[0]
        self.assertEqual((flush[0], flush[3]), (9 + 8 + 1, "flush"))
        means = cov_values(flush[2])[1]
        ys = [d[2] for d in lane.decisions]
        self.assertEqual(ys[14], 1200 * 8)
        self.assertEqual(ys[15], (1200 - means[0]) * 8)
        self.assertEqual(means[0] % 2, 0)
        report("flush triggered in cycle 17 and formed in 18, packed mean I %d (wide %d / 16): "
               "pixel 14 (L4 in 18) still sees 0, pixel 15 sees it" % (means[0], lane.active.means[0]))

    def test_wide_update(self):
        report("check the update works on the wide values, fraction bits included")
        lane = self.new_lane(learn=True)
        lane.pixel(0, 1, 0, channel_word(10, 4, 7, 3))
        entry = lane.active
        d = LFSR_RESET & 0xF
        init = 256 << 4
        dev = (24, 6, 4)
        expected = [init + (((dev[0] * dev[0]) * 16 - init + d) >> 4),
                    init + (((dev[1] * dev[1]) * 16 - init + d) >> 4),
                    init + (((dev[2] * dev[2]) * 16 - init + d) >> 4),
                    ((dev[0] * dev[1]) * 16 + d) >> 4, ((dev[0] * dev[2]) * 16 + d) >> 4,
                    ((dev[1] * dev[2]) * 16 + d) >> 4]
        self.assertEqual(entry.cov, expected)
        self.assertEqual(entry.means, [(24 * 16 + d) >> 4, (6 * 16 + d) >> 4, (4 * 16 + d) >> 4])
        report("dither %d: wide covariance %s, wide means %s" % (d, entry.cov, entry.means))

    def test_deviation_clamp(self):
        report("check deviations are clamped to +-2047 before the outer products only")
        self.assertEqual(outer_products((3000, -2500, 5)), [2047 * 2047, 2047 * 2047, 25,
                                                            -2047 * 2047, 2047 * 5, -2047 * 5])
        lane = self.new_lane(learn=True)
        lane.keep_decisions = True
        lane.set_weight(1, weight_word(1024, 0, 0, 0, 0xFFFF))
        lane.pixel(0, 1, 0, channel_word(4000, 0, 4000, 0))
        self.assertEqual(lane.decisions[0][2], 8000)
        report("I = 8000 projects to y = 8000 (unclamped) while its product is clamped to %d" % (2047 * 2047))
        y = project(weight_word(-16384, -16384, -16384, 0, 0), (16380, 4095, 4095))[0]
        self.assertEqual(y, -32767)
        report("a large negative projection clamps y to -32767")

    def test_history(self):
        report("check A B A with runs of 1 reloads A from its write-back one cycle earlier")
        lane = self.new_lane()
        chans = [channel_word(100, 50, 80, 20), channel_word(10, 10, 10, 10), channel_word(100, 50, 80, 20)]
        for cycle, seg in enumerate((1, 2, 1)):
            lane.pixel(cycle, seg, 0, chans[cycle])
        self.assertEqual([(w[0], w[1]) for w in lane.writebacks], [(9, 1), (10, 2)])
        self.assertEqual(lane.cov_store[1], lane.writebacks[0][2])
        self.assertEqual((lane.active.source_cycle, lane.history_loads), (9, 1))
        report("segment 1 reloaded in cycle 10 from its write-back formed in cycle 9 (a+7)")
        lane.finish()
        self.assertEqual([(w[0], w[1], w[3]) for w in lane.writebacks],
                         [(9, 1, "change"), (10, 2, "change"), (10 + 16, 1, "idle")])
        report("write-backs %s" % [(w[0], w[1], w[3]) for w in lane.writebacks])

    def test_keeps_wide_values(self):
        report("check a flushed entry keeps its wide values and a reloaded one is unpacked")
        lane = self.new_lane(flush_pixels=2, learn=True)
        rng = random.Random(9)
        for cycle in range(2):
            lane.pixel(cycle, 1, 0, channel_word(*[rng.randint(100, 200) for _ in range(4)]))
        kept = lane.active.cov[:]
        self.assertNotEqual(kept, unpack_cov(lane.writebacks[0][2])[0])
        lane.pixel(2, 2, 0, channel_word(1, 1, 1, 1))
        lane.pixel(3, 1, 0, channel_word(1, 1, 1, 1))
        report("after a flush the entry holds %s, its word unpacks to %s"
               % (kept, unpack_cov(lane.writebacks[0][2])[0]))
        self.assertEqual([(w[0], w[1], w[3]) for w in lane.writebacks], [(10, 1, "flush"), (11, 2, "change")])
        self.assertEqual(lane.active.source_cycle, 10)
        report("segment 1, clean after its flush, is not written back when segment 2 arrives, "
               "and is reloaded from the flush")

    def test_idle_boundary(self):
        report("check the idle write-back needs idle_cycles empty cycles after L8")
        for gap, expected in ((23, 0), (24, 1)):
            lane = self.new_lane(idle_cycles=16)
            lane.pixel(0, 1, 0, channel_word(1, 2, 3, 4))
            lane.pixel(gap + 1, 1, 0, channel_word(1, 2, 3, 4))
            self.assertEqual(len(lane.writebacks), expected)
            report("gap %d: %d idle write-backs" % (gap, expected))
        self.assertEqual(lane.writebacks[0][0], 24)

    def test_flush_count(self):
        report("check flush counts updating pixels only and forms one cycle after its trigger")
        lane = self.new_lane(flush_pixels=3)
        for cycle in range(7):
            lane.pixel(cycle, 1, 0, channel_word(5, 5, 5, 5))
        self.assertEqual([(w[0], w[3]) for w in lane.writebacks], [(11, "flush"), (14, "flush")])
        report("flush 3, every pixel updating: write-backs formed in cycles 11 and 14")

        # Alternate candidates (I = 20) and background pixels (I = 0)
        lane = self.new_lane(flush_pixels=2)
        lane.set_weight(1, weight_word(8192, 0, 0, 0, 0))
        for cycle in range(8):
            lane.pixel(cycle, 1, 0, channel_word(5, 5, 5, 5) if cycle % 2 == 0 else 0)
        self.assertEqual((len(lane.records), lane.update_count), (4, 4))
        self.assertEqual([w[0] for w in lane.writebacks], [12, 16])
        report("flush 2, every other pixel a candidate: %d records, flushes formed in cycles 12 and 16"
               % len(lane.records))

        lane = Lane(multipliers=3)
        lane.rate = 4
        lane.flush_pixels = 2
        lane.initialize()
        lane.set_weight(1, weight_word(8192, 0, 0, 0, 0))
        for cycle in range(8):
            lane.pixel(cycle, 1, 0, channel_word(5, 5, 5, 5))
        lane.finish()
        self.assertEqual((len(lane.records), lane.update_count, len(lane.writebacks)), (8, 0, 0))
        report("3 multipliers, every pixel a candidate: 8 records, no update, no write-back")
        lane.set_weight(1, 0)
        for cycle in range(20, 28):
            lane.pixel(cycle, 1, 0, channel_word(5, 5, 5, 5))
        self.assertEqual(lane.update_count, 4)
        self.assertEqual([w[0] for w in lane.writebacks], [20 + 2 + 9, 20 + 6 + 9])
        report("3 multipliers, no candidate: pixels 0, 2, 4, 6 update, flushes formed in cycles %s"
               % [w[0] for w in lane.writebacks])

    def test_flush_one(self):
        report("check flush_pixels = 1 writes back after every updating pixel, one write-back a cycle")
        lane = self.new_lane(flush_pixels=1)
        for cycle, seg in enumerate((1, 2, 2, 2, 2, 3)):
            lane.pixel(cycle, seg, 0, channel_word(5, 6, 7, 8))
        lane.finish()
        self.assertEqual([(w[0], w[1], w[3]) for w in lane.writebacks],
                         [(9, 1, "flush"), (10, 2, "flush"), (11, 2, "flush"), (12, 2, "flush"),
                          (13, 2, "flush"), (14, 3, "flush")])
        self.assertEqual(lane.clean_changes, 2)
        report("write-backs %s, the two segment changes find the entry clean"
               % [(w[0], w[1]) for w in lane.writebacks])

    def test_flush_formation(self):
        report("check a flush packs the entry after the flushing pixel with the pack LFSR of its formation cycle")
        lane = self.new_lane(flush_pixels=3)
        rng = random.Random(12)
        chans = [channel_word(*[rng.randint(100, 300) for _ in range(4)]) for _ in range(5)]
        for cycle in range(4):
            lane.pixel(cycle, 1, 0, chans[cycle])

        # Rebuild the entry from the initialized word, no mean being formed before these pixels
        cov, means = unpack_cov(init_cov_word(lane.cov_init))
        state = LFSR_RESET
        for n in range(4):
            feature = features(chans[n])
            update_entry(cov, means, feature, feature, state & 0xF, 4)
            state = lfsr_next(state)
            if n == 2:
                flushed = pack_cov(cov, means, PACK_LFSR_RESET)
        flush = lane.writebacks[0]
        self.assertEqual((flush[0], flush[3]), (2 + 8 + 1, "flush"))
        self.assertEqual(flush[2], flushed)
        self.assertEqual((lane.active.dirty, lane.active.count), (True, 1))
        report("pixel 2 triggers in cycle 10, the word formed in 11 holds pixels 0 to 2 and pack LFSR %04X"
               % PACK_LFSR_RESET)
        report("pixel 3, in L8 during cycle 11, leaves the entry dirty with a count of 1")

        lane.pixel(4, 2, 0, chans[4])
        change = lane.writebacks[1]
        self.assertEqual((change[0], change[1], change[3]), (12, 1, "change"))
        self.assertEqual(change[2], pack_cov(cov, means, lfsr_next(PACK_LFSR_RESET)))
        report("the change in cycle 12 writes pixel 3's update back with pack LFSR %04X"
               % lfsr_next(PACK_LFSR_RESET))

        # Return to a segment whose flush formed in the cycle before the load
        lane = self.new_lane(flush_pixels=2)
        for cycle, seg in enumerate((1, 1, 2, 1)):
            lane.pixel(cycle, seg, 0, chans[cycle])
        self.assertEqual([(w[0], w[1], w[3]) for w in lane.writebacks], [(10, 1, "flush"), (11, 2, "change")])
        self.assertEqual(lane.active.source_cycle, 10)
        report("A A B A with flush 2: the flush forms in cycle 10, the change to B writes nothing, "
               "A reloads in cycle 11 from that flush")

    def test_candidates_do_not_update(self):
        report("check candidates leave the entry clean unless learn mode is on")
        for learn, dirty in ((False, False), (True, True)):
            lane = self.new_lane(learn=learn)
            lane.set_weight(1, weight_word(8192, 0, 0, 0, 0))
            lane.pixel(0, 1, 0, channel_word(9, 9, 9, 9))
            self.assertEqual(len(lane.records), 1)
            self.assertEqual(lane.active.dirty, dirty)
            self.assertEqual(lane.lfsr != LFSR_RESET, dirty)
        report("a candidate updates only in learn mode, and only then advances the LFSR")

    def test_dirty_rule(self):
        report("check a segment change, idle and disable write back only a dirty entry")
        for learn, expected in ((False, [(9, 1, "change"), (27, 3, "idle")]),
                                (True, [(9, 1, "change"), (11, 2, "change"), (27, 3, "idle")])):
            lane = self.new_lane(learn=learn)
            lane.set_weight(2, weight_word(8192, 0, 0, 0, 0))
            for cycle, seg in enumerate((1, 2, 2, 3)):
                lane.pixel(cycle, seg, 0, channel_word(9, 9, 9, 9))
            lane.finish()
            self.assertEqual(len(lane.records), 2)
            self.assertEqual([(w[0], w[1], w[3]) for w in lane.writebacks], expected)
            self.assertEqual(lane.clean_changes, 0 if learn else 1)
            report("learn %d, segment 2 all candidates: write-backs %s" % (learn, [w[:2] for w in expected]))

        # The flush leaves nothing for the idle count or the disable
        lane = self.new_lane(flush_pixels=1, idle_cycles=1)
        lane.pixel(0, 1, 0, channel_word(9, 9, 9, 9))
        self.assertEqual(lane.finish(), 9)
        self.assertIsNone(lane.disable(40))
        self.assertEqual([(w[0], w[3]) for w in lane.writebacks], [(9, "flush")])
        report("idle 1 and a flush both due in cycle 9: one write-back, the flush")

    def test_disable(self):
        report("check a disabled lane writes back once drained, and only if dirty")
        lane = self.new_lane()
        lane.pixel(0, 1, 0, channel_word(1, 1, 1, 1))
        self.assertEqual(lane.disable(3), 9)
        self.assertIsNone(lane.disable(20))
        self.assertIsNone(lane.pixel(21, 1, 0, channel_word(1, 1, 1, 1)))
        lane.enable()
        lane.pixel(30, 1, 0, channel_word(1, 1, 1, 1))
        self.assertEqual(lane.disable(60), 54)
        self.assertEqual([w[3] for w in lane.writebacks], ["disable", "idle"])
        report("write-backs %s" % [(w[0], w[3]) for w in lane.writebacks])

    def test_weight_write_timing(self):
        report("check a weight write in cycle 10 reaches the pixels in L0 from cycle 7 (L4 from 11)")
        lane = self.new_lane()
        lane.set_weight(4, weight_word(8192, 0, 0, 0, 0xFFFF))
        lane.write_weight(10, 4, weight_word(0, 0, 0, 0, 0), 0b1000)
        for cycle in range(5, 10):
            lane.pixel(cycle, 4, 0, channel_word(7, 0, 0, 0))
        self.assertEqual([r[0] for r in lane.records], [7, 8, 9])
        self.assertEqual(merge_weight(0x1111222233334444, 0xAAAABBBBCCCCDDDD, 0b0101), 0x1111BBBB3333DDDD)
        report("records from cycles %s" % [r[0] for r in lane.records])

    def test_record_and_index(self):
        report("check the record fields and the pixel index")
        lane = self.new_lane()
        lane.number = 3
        lane.set_weight(7, weight_word(-(1 << 14), 0, 0, 0, 0))
        for cycle, sof in enumerate((0, 0, 1, 0)):
            lane.pixel(cycle, 7, sof, channel_word(100, 100, 100, 100))
        fields = [record_fields(r[1]) for r in lane.records]
        self.assertEqual([f["index"] for f in fields], [0, 1, 0, 1])
        self.assertEqual(fields[0], {"lane": 3, "index": 0, "seg": 7, "y": -6400, "intensity": 400})
        report("first record %s" % fields[0])
        y, score, candidate = project(weight_word(16383, 16383, 16383, 0, 0), (16380, 4095, 4095))
        self.assertEqual(y, 32767)
        report("a large projection clamps y to 32767")

        # Restart the index at initialization, with no start of frame
        lane.initialize()
        lane.set_weight(7, weight_word(-(1 << 14), 0, 0, 0, 0))
        lane.pixel(100, 7, 0, channel_word(100, 100, 100, 100))
        self.assertEqual(record_fields(lane.records[-1][1])["index"], 0)
        report("the first pixel after initialization has index 0 without det_sof")

    def test_count_saturation(self):
        report("check the run counter saturates at 65535 and a flush set later triggers on the next update")
        lane = self.new_lane()
        chan = channel_word(1, 1, 1, 1)
        for cycle in range(COUNT_MAX + 2):
            lane.pixel(cycle, 1, 0, chan)
        self.assertEqual((lane.active.count, len(lane.writebacks)), (COUNT_MAX, 0))
        lane.flush_pixels = COUNT_MAX
        lane.pixel(COUNT_MAX + 2, 1, 0, chan)
        self.assertEqual([(w[0], w[3]) for w in lane.writebacks], [(COUNT_MAX + 2 + 9, "flush")])
        report("%d updates with flush 0 leave the count at %d, flush %d then forms in cycle %d"
               % (COUNT_MAX + 2, COUNT_MAX, COUNT_MAX, COUNT_MAX + 11))

    def test_parity_selection(self):
        report("check three multipliers update from every other accepted pixel")
        lane = Lane(multipliers=3)
        lane.rate = 4
        lane.initialize()
        for cycle in range(6):
            lane.pixel(cycle, 1, 0, channel_word(cycle, 3, 3, 3))
        self.assertEqual(lane.update_count, 3)
        report("6 pixels, %d updates" % lane.update_count)


class CheckFailureTests(Started):
    def test_checks_can_fail(self):
        report("check the figure and tracking checks report failure on a wrong expected figure")
        passed, line = figure_check("background mean score", 1.02, 1.0, 0.05)
        report("right figure: " + line)
        self.assertTrue(passed)
        passed, line = figure_check("background mean score", 1.02, 1.2, 0.05)
        report("wrong figure: " + line)
        self.assertFalse(passed)
        truth = [22500.0, 11025.0, 11025.0, -3150.0, 2362.0, 3308.0]
        estimate = [22600.0, 11100.0, 10950.0, -3120.0, 2400.0, 3300.0]
        self.assertTrue(tracking_check(estimate, truth)[0])
        wrong = [value * 1.04 if n == 1 else value for n, value in enumerate(truth)]
        passed, worst, _ = tracking_check(estimate, wrong)
        report("tracking check against a truth with C11 4%% high: worst %.2f%%, %s"
               % (100 * worst, "pass" if passed else "FAIL"))
        self.assertFalse(passed)

    def test_cases_are_current(self):
        report("check tests/cases match the model, and that a wrong pack LFSR reset or a common "
               "replacement LFSR is caught")
        import ddu_model
        import gen_cases
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
        saved = ddu_model.PACK_LFSR_RESET
        try:
            mismatches = gen_cases.compare(root)
            report("committed cases: %d mismatching files" % len(mismatches))
            self.assertEqual(mismatches, [])
            ddu_model.PACK_LFSR_RESET = 0x1D0E
            mismatches = gen_cases.compare(root, cases=("solve",))
            report("pack LFSR reset 1D0E: mismatching files %s" % mismatches)
            self.assertNotEqual(mismatches, [])
        finally:
            ddu_model.PACK_LFSR_RESET = saved
        try:
            gen_cases.Top = CommonLfsrTop
            mismatches = gen_cases.compare(root, cases=("runs",))
            report("one replacement LFSR for all lanes: mismatching files %s" % mismatches)
            self.assertIn(os.path.join("runs", "final.hex"), mismatches)
        finally:
            gen_cases.Top = Top

    def test_runs_case_built_multipliers(self):
        report("check the runs case meets its coverage checks with the lane's %d multipliers"
               % BUILT_MULTIPLIERS)
        import gen_cases
        case = gen_cases.case_runs()
        self.assertEqual([lane.multipliers for lane in case.lanes], [BUILT_MULTIPLIERS] * LANES)
        if BUILT_MULTIPLIERS >= 6:
            report("every pixel is selected, so the runs before the idle gaps need no fresh start")
            return

        # Drop the fresh runs before the idle gaps to see the boundary check fail
        saved = gen_cases.fresh_runs
        try:
            gen_cases.fresh_runs = lambda plan, segments, positions: plan
            with self.assertRaises(RuntimeError) as caught:
                gen_cases.case_runs()
        finally:
            gen_cases.fresh_runs = saved
        report("without the fresh runs: %s" % caught.exception)
        self.assertIn("dirty before the gap", str(caught.exception))

    def test_built_multipliers_match_rtl(self):
        report("check the model's multiplier count against the lane RTL's default parameter")
        import re
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        with open(os.path.join(root, "rtl", "ddu_lane.v")) as source:
            found = re.search(r"parameter\s+OUTER_MULTIPLIERS\s*=\s*(\d+)", source.read())
        self.assertIsNotNone(found, "no OUTER_MULTIPLIERS default in the lane RTL")
        report("lane RTL default %s, model %d" % (found.group(1), BUILT_MULTIPLIERS))
        self.assertEqual(int(found.group(1)), BUILT_MULTIPLIERS)


class CommonLfsrTop(Top):
    # Draw every lane's replacement from one LFSR, to show the cases tell it apart
    def __init__(self, **settings):
        super().__init__(**settings)
        self.common = LFSR_RESET

    def writeback(self, lane, seg, word):
        self.lfsrs[lane] = self.common
        outcome = super().writeback(lane, seg, word)
        self.common = self.lfsrs[lane]
        return outcome


if __name__ == "__main__":
    unittest.main(verbosity=2)
