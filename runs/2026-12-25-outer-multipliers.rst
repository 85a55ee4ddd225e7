Choice of OUTER_MULTIPLIERS
===========================

The lane was synthesized with the project's synthesis script at both ends of the accepted
range of OUTER_MULTIPLIERS, with the revision of the RTL that has per-feature exponents and
fraction bits in the active entry.

=====================  ========  =========  ============  ==========================
OUTER_MULTIPLIERS      Cells     Registers  Area (um2)    Estimated slack at 7.5 ns
=====================  ========  =========  ============  ==========================
6                      22,016    2,653      701,384       0.08 ns
3                      21,580    2,720      700,371       0.008 ns
=====================  ========  =========  ============  ==========================

The multipliers move only about 440 cells, because the outer products are 12 by 12 bits
once the deviations are clamped. Most of the lane is the projection, the nine one-cycle
update units, the prefetch bypass and the pack, which do not depend on the setting. The
rule is to take the value that comes nearest 17,000 cells per lane, so the default is set
to 3. At 3, only every other accepted pixel is selected for a covariance update.

Neither count reaches the planned 17,000 cells. The difference is function added by the
design review: per-segment means with centred features, the pack with per-feature
exponents, and the bypass that keeps the reference-mean and reload rules exact.
