Run 27: release 2.1 rebuilt from a clean clone, SIGNOFF PASS
===========================================================

Run 27 is one ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit 948b78c. It builds
the same sources, settings and scripts as run 26 (0dd0525). The later commits changed only
records, documents and ``signoff/pending``, which no longer holds run 24's four rows. The sign-off
command gave its verdict on the whole run, and every project script passed on the same build.

::

    SIGNOFF PASS royston_ser-21: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    CLOCK EDGES PASS
    IDLE POWER PASS: 13.27% at SS (limit 15%), build/r21/flow/9_final.odb (routed, clocks propagated)
    PASS  SLVT share: 0.1% of cells, limit 28%
    SCAN PASS: 16 chains, 4214 bits checked
    X-CHECK PASS
    FOOTPRINT PASS: 507 pins equal to tests/cases/footprint_1.2.txt
    POWER REPORT PASS
    spare report: PASS
    CHANNELS 21 PASS

The figures that the command records (``runs/signoff.csv``) are equal to run 26's, line for line,
so the pinned thread count repeated the build exactly. The README's figures, taken from run 26,
therefore hold for this build too. The lock is not compared in a clone outside the project's own
folder. Run 26's ``--release`` run on the project checkout compared it.
