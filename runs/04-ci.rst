Run 04: CI on a clean checkout
==============================

Commit 173ebce was cloned into an empty folder and ``bash .ci/run`` was run there with an empty
HOME, as CI runs it. It passed in 13 minutes 7 seconds of wall time (35 minutes of CPU time).

``make ci`` runs, in order:

- ``model/check_model.py``: 12 of 12 checks passed (encoder against the symbol-serial one, CRCs,
  sizes, scrambler and PRBS31, word FIFO schedule, alignment cases, slots and golden metaframes at
  C = 21 and 24, regeneration of the case files);
- the encoder unit test: 5 pairs, 495 output words checked;
- the four-state reset check in Icarus: ``X-CHECK PASS``;
- beside each other, ``signoff run --only lock,design,bench,coverage,mutants`` (all five passed,
  mutants 26 of 30 and 20 of 20, coverage 3 of 3, ``bench_frame_interval_smp=8``) and the flow from
  synthesis through detailed placement with both modes' constraint checks and the floorplan check,
  then ``signoff run --early`` on the placed database (lock, placement, sdc, constrained and
  exceptions passed; 26,240 timed endpoints, 8 exceptions covering 372 endpoints);
- ``scripts/flow_selftest.sh``, which plants one fault at a time and requires each own check to stop
  on it:

::

    PASS sdc_no_match: stopped with 'matches nothing'
    PASS unconstrained_endpoint: stopped with 'unconstrained endpoints'
    PASS macro_overlap: stopped with 'macro placement faults'
    PASS unconnected_supply: stopped with 'supply pins are not connected'
    PASS floorplan_orientation: stopped with 'FAIL  macro orientation'
    PASS xcheck_unreset: stopped with 'X-CHECK FAIL'
    PASS model_case_edited: stopped with 'FAIL'
    PASS rs_vector_flipped: stopped with 'FAIL'
    8 passed, 0 failed

The first version of that script missed the floorplan fault, because it looked for one space after
FAIL where the check prints two. The script was corrected before the commit.

Not run in CI: gate-level simulation, the clock tree and everything after it, and the power
estimate.
