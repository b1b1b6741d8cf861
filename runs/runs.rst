Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 30 ps setup uncertainty; before the clock tree is built, clocks are ideal and parasitics are placement
estimates. Hold is not judged before the tree. Area is standard-cell area without the tiles' own.

===  ===========  =========  ========  ===  =========  ========  ===  =================  =====================
run  level        stage      WNS (ps)  TNS  hold       overflow  DRC  area (um²)         record
===  ===========  =========  ========  ===  =========  ========  ===  =================  =====================
r01  duc_tile     placement  +191.4    0    --         --        --   4,053 (55.3%)      :doc:`r01_tile_vt`
r02  duc_tile     placement  +137.9    0    --         --        --   4,047 (57.7%)      :doc:`r01_tile_vt`
r03  sherman_duc  placement  +312.0    0    --         --        --   1,119 (top's own)  :doc:`r03_top_place`
r04  duc_tile     routed     +9.1      0    -4.2 (FF)  0         0    4,245 (61.1%)      :doc:`r04_tile_route`
r06  duc_tile     placement  +122.8    0    --         --        --   4,047 (57.7%)      :doc:`r06_ci_place`
r06  sherman_duc  placement  +159.1    0    --         --        --   1,239 (top's own)  :doc:`r06_ci_place`
r08  duc_tile     signoff    +20.7     0    +0.36      0         0    4,279 (61.1%)      :doc:`r08_tile_signoff`
r07  sherman_duc  droute*    +173.1    0    +13.5      0         21   1,335 (top's own)  :doc:`r07_top_route`
r09  duc_tile     signoff    +20.7     0    +0.36      0         0    4,244 (61.1%)      :doc:`r09_tile_record`
r10  sherman_duc  signoff    +92.1     0    +11.9      0         0    1,227 (top's own)  :doc:`r10_top_signoff`
r11  duc_tile     signoff    +20.7     0    +0.36      0         0    4,244 (61.1%)      :doc:`r11_clean_signoff`
r11  sherman_duc  signoff    +75.6     0    +12.2      0         0    1,227 (top's own)  :doc:`r11_clean_signoff`
r12  duc_tile     signoff    +20.7     0    +0.36      0         0    4,244 (61.1%)      :doc:`r12_clean_signoff`
r12  sherman_duc  signoff    +75.6     0    +12.2      0         0    1,227 (top's own)  :doc:`r12_clean_signoff`
r13  duc_tile     signoff    +20.7     0    +0.36      0         0    4,244 (61.1%)      :doc:`r13_handoff_models`
r13  sherman_duc  signoff    +45.2     0    +10.2      0         0    1,227 (top's own)  :doc:`r13_handoff_models`
r15  duc_tile     signoff    +20.7     0    +0.36      0         0    4,244 (61.1%)      :doc:`r15_clean_signoff`
r15  sherman_duc  signoff    +51.7     0    +12.2      0         0    1,227 (top's own)  :doc:`r15_clean_signoff`
r16  duc_tile     groute     +16.6     0    +15.2      0         --   4,147 (59.2%)      :doc:`r16_tile_power_trials`
r17  duc_tile     routed     +36.8     0    +3.7       0         --   4,147 (59.2%)      :doc:`r17_tile_power_route`
r18  duc_tile     signoff    +20.7     0    +0.36      0         0    4,244 (61.1%)      :doc:`r18_config_path`
r18  sherman_duc  signoff    +52.0     0    +12.9      0         0    1,391 (top's own)  :doc:`r18_config_path`
r19  duc_tile     signoff    +20.7     0    +0.36      0         0    4,244 (61.1%)      :doc:`r19_clean_signoff`
r19  sherman_duc  signoff    +53.6     0    +12.8      0         0    1,389 (top's own)  :doc:`r19_clean_signoff`
r20  duc_tile     signoff    +20.7     0    +0.36      0         0    4,244 (61.1%)      :doc:`r20_clean_signoff`
r20  sherman_duc  signoff    +52.0     0    +12.9      0         0    1,391 (top's own)  :doc:`r20_clean_signoff`
===  ===========  =========  ========  ===  =========  ========  ===  =================  =====================

r07 was stopped in detailed routing; its slack is that of global routing, and 21 is the router's own count.

The RTL was frozen with r09 and r10. It last changed in commit ``c83711b``, and no report of those runs called for a
change. The tile outline is 64.368 × 110.16 um and the die 661.230 × 250.020 um (165,320 um²).

r11 was the first ``make signoff`` from a clean checkout (commit ``b738b98``), SIGNOFF PASS at both levels with
every script passing; its build folder was lost before the release runs. r12 is the sign-off run: ``make signoff``
from a clean checkout of commit ``98bfa66``, which repeated r11's figures, SIGNOFF PASS at both levels with every
script passing, and ``signoff run --release`` passing at both levels on its databases. Release 1.0 is the commit
tagged ``v1.0``, which adds to ``98bfa66`` only the README, documents and run records.

r13 is release 1.0.1's development run, in a copy of r12's build folder: the tile's models now carry the inner
on-chip variation, and the top was rebuilt on them from synthesis and signed off again. It is not a clean-checkout
run. r14 is no run of the flow: it breaks the tile's sign-off power down by kind and unit
(:doc:`r14_tile_power`).

r15 is release 1.0.1's sign-off run: ``make signoff`` from a clean checkout of commit ``420d6c8``, which rebuilt r12's
layouts of both levels with the new timing models, and ``signoff run --release`` passing at both levels on its
databases. Its top sign-off was killed for lack of memory and passed when run again on the same databases
(:doc:`r15_clean_signoff`). Release 1.0.1 is the commit tagged ``v1.0.1``, which adds to ``420d6c8`` only
documents and run records.

r16 and r17 are release 1.1's development runs on the tile's power. r16 judged each change at global route with the
project's power estimate, and its row is the run of all three from synthesis. r17 routed that tile, and its slack is
the flow's own, on its extraction. Neither was signed off. Their flow changes were taken out again before the repairs
of the configuration path, so that those are laid out on release 1.0.1's tile, and stay in the history at ``4d86c5a``.

r18 is the development run of release 1.0.2, which repairs the top's configuration path: the tile rebuilt from
release 1.0.1's flow, the top from synthesis on it, and both signed off (the top after one crossing name was
corrected, :doc:`r18_config_path`).

r19 is a ``make signoff`` from a clean checkout of ``b6ec3d8``. Its top read the views of the placed tile, not the
routed tile's, and its sign-off failed only on r18's block models (:doc:`r19_clean_signoff`).

r20 is release 1.0.2's sign-off run: ``make signoff`` from a clean checkout of ``569d18d``, in which the top reads
the routed tile's views. It rebuilt r18's layouts of both levels byte for byte in their figures, gave SIGNOFF PASS at
both levels with every script passing, and found the committed views equal to the rebuilt ones
(:doc:`r20_clean_signoff`). Release 1.0.2 is ``569d18d`` with the documents and run records that follow it.
