Covariance tracking at k = 12 and 10 counts
===========================================

The model's tracking test at k = 12 with 10 counts of background noise failed the
specification's 3% (6.14% on C00, ``test_tracking_high_rate_low_noise``, an expected failure
of ``make model-test`` until now). The test feeds runs of 1 to 8 pixels of one segment, each
broken by one pixel of another, so the entry is written back and reloaded on every run.

Cause
-----

The reference mean is the stored mean, kept in steps of 2 counts on I and 1 count on Qa and
Qb. Each reload drops the fractions of the wide means, and the next write-back requantizes
them with dither. Over a run of a few pixels the mean moves by a small fraction of a step, so
each requantization adds noise whose variance grows with that move, while the pull back to
the true mean is only 2^-k a pixel. The result is a slow random walk of the reference mean,
4.5 to 4.9 counts rms on I at k = 12. A deviation taken from a wrong mean adds the square of
the error to every diagonal, 4.9^2 = 24 counts^2 against a C00 of 225. The same run shows the
Qa and Qb means drawing their dither from the same bits, so their errors were correlated and
C12 was biased too. Seeds 2 and 3 of the same test gave 5.04% and 6.14%.

Attempts
--------

Three changes were tried in the model, each on the same test at seeds 1 to 3. The figure is
the worst of the six entries.

.. list-table::
   :header-rows: 1

   * - Attempt
     - k = 12, 10 counts (seeds 1, 2, 3)
     - Other effects
     - Result
   * - none (the design as frozen)
     - 6.14%, 5.04%, 6.14%
     -
     - listed miss
   * - 1: mean updated at 2^-min(k, 6), and separate pack dither bits for each mean
     - 2.91%, 3.24%, 3.20%
     - at 2^-5 the mean's own noise took over (3.41%, 3.47%, 3.73%)
     - missed
   * - 2: two more fraction bits for each mean, taken from the six mantissas (7 bits each)
     - 1.63% and 2.89% (seeds 1, 2)
     - k = 12 at 100 counts 28.0% (a diagonal held below its exponent step), common-mode
       gain noise left 15.6% and 17.9% of write-backs not positive definite at k = 8 and 12
       against 2%
     - rejected
   * - 3: kept entry, the wide entry that left last, loaded in place of the stored word
     - 0.98%, 0.78%, 0.88%
     - common-mode write-backs not positive definite 0% at k = 5, 8 and 12 (was 0.77% and
       0.73%); three segments in rotation 4.61% and 4.78% (seeds 1, 2)
     - adopted

Attempt 1 strengthens the pull on the mean, but the walk and the mean's own noise then share
the error, and no rate brings both under 3%. Attempt 2 removes the cause in every traffic
pattern, but the 96-bit word is full, and mantissas of 7 bits cost more than they gain:
correlated features need the eighth bit to stay positive definite. Attempt 3 removes the
requantization where a segment is resumed after one other segment, which is the pattern of
the specification's test and of a scan across an edge between two regions. It costs 220
flops in each lane and a third input on the active entry's load multiplexer, whose select
comes from a register in L7.

Result
------

The model and the RTL take the kept entry (specification, Lane pipeline, "Kept entry").
``make model-test`` now passes the k = 12, 10-count case at 0.98% and every other tracking
case at 1.29% or less. The reference mean error at k = 12 and 10 counts fell from 4.9 to 0.84
counts rms on I (``test_reference_mean_walk``), and 30,848 of 30,850 loads in that test came
from the kept entry.

Three segments in rotation, each in runs of 1 to 8 pixels, still miss: every reload there
comes from the stored word, the reference mean wanders by 2.66 counts rms on I, and the
tracking figure is 4.61%. It stands as ``test_tracking_three_segments``, an expected failure,
and as the row ``model_tracking_rotation_k12_noise10`` in ``signoff/pending``.

The cases in ``tests/cases`` were written again by ``model/gen_cases.py``, since the
write-back words of the runs case changed.
