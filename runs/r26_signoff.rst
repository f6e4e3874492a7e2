r26: make signoff of release 2.0 in one run
===========================================

Run r25's project checks ran again after its ``make signoff``, because the current check's reading of finger joints was corrected between the two. This run repeats ``make signoff`` in one piece on a clean clone of commit ``0507c10``, which holds that correction and release 2.0's records, with ``build/`` linked to an empty cache folder and the sign-off command given ``-j 8``, followed by ``make check-spares-case check-current-case``. It took 103 minutes, of which the kit's DRC deck took 4,227 s. ``make signoff`` ended with exit status 0: SIGNOFF PASS with 30 checks, the record of run r25 among them, and every project script passing. ::

    PASS  drc          3 of 3 items passed, 4227 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channel_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan: PASS, 8 chains of 151 to 629 flops shift intact
    xcheck: PASS, no control output is X after the reset in build/synth/channel_estimator.v
    clock: PASS
    utilization: PASS
    spares: PASS
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current
    check_views: every item passed
    check-spares-case: the broken layout was refused for each break
    check-current-case: the passing cases passed and each failing case failed for its own reason

The layout and its figures equal run r25's: the record check compares them with ``runs/signoff.csv`` and passes.
