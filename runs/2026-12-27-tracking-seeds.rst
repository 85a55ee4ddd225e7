Tracking over 100 seeds
=======================

The listed tracking miss (three segments in rotation in short runs, k = 12, 10 counts of
background noise) was given as the worst of seeds 1 to 8 (6.79%, record "Release 1.5", Tracking
over seeds). That is one sample of a spread, not a bound on what a run shows. This record runs the
same procedure over seeds 1 to 100 at 9827030 (model unchanged since release 1.5).

Procedure: for each seed *s*, ``track_step(12, 10.0, seed=s, segments=3)`` from
``model/test_ddu_model.py``, judged by ``tracking_check`` (the worst of the six entries' relative
errors of the average write-back against the true covariance). Model test
``test_tracking_three_segments`` does the same for seed 1. Run from ``model/``, twelve processes,
105 s::

    python3 -c "
    import multiprocessing, test_ddu_model as m
    def one(s):
        r = m.track_step(12, 10.0, seed=s, segments=3)
        return m.tracking_check(r['average'], r['truth'])[1]
    if __name__ == '__main__':
        w = multiprocessing.Pool(12).map(one, range(1, 101))
        print('mean %.2f%% worst %.2f%%' % (100 * sum(w) / len(w), 100 * max(w)))"

Result: mean 5.73%, worst 9.13% (seed 11), least 3.17%; seed 41 gives 8.87% and seed 29 8.09%.
Every seed misses 3%. 18 seeds lie above seed 5's 6.79%, the figure that the documents gave
before, 14 above 7% and 3 above 8%. The testbench checks the lane's write-backs against the
model's bit for bit (runs cases, workload and singular), so a run of the block is expected to show
the same spread; this procedure itself was run on the model only.

Worst entry error for each seed (one line per ten seeds)::

      1- 10   4.61%  4.78%  4.52%  4.52%  6.79%  5.98%  4.97%  3.87%  5.45%  7.77%
     11- 20   9.13%  5.07%  5.98%  4.75%  5.52%  5.75%  6.80%  5.86%  7.58%  7.18%
     21- 30   6.65%  5.33%  6.06%  6.76%  5.40%  5.67%  5.48%  6.90%  8.09%  6.58%
     31- 40   4.64%  4.13%  5.70%  4.27%  6.10%  6.30%  5.69%  6.13%  7.82%  5.20%
     41- 50   8.87%  6.26%  5.86%  5.77%  5.76%  5.72%  4.51%  5.38%  6.22%  4.86%
     51- 60   6.41%  3.57%  6.66%  5.26%  5.87%  5.45%  5.35%  5.35%  5.25%  4.41%
     61- 70   5.88%  4.56%  6.22%  3.94%  7.70%  6.12%  5.20%  7.28%  6.51%  6.99%
     71- 80   6.26%  7.28%  4.94%  4.19%  6.24%  4.60%  5.99%  5.14%  6.18%  4.75%
     81- 90   3.53%  5.07%  7.30%  4.23%  4.32%  7.03%  7.23%  5.86%  4.39%  5.22%
     91-100   6.15%  6.45%  4.18%  3.70%  7.74%  3.17%  5.90%  6.90%  4.14%  5.53%

The documents now give "5.7% on average and 9.1% at worst over seeds 1 to 100 of the model's
three-segment procedure" (README, specification "Range of k and tracking", release notes, design
review, ``signoff/pending`` row ``model_tracking_rotation_k12_noise10``). The model test still
runs seed 1 only (4.61%); it is an expected failure either way.
