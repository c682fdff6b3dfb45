r08: one whole make signoff on the frozen design
================================================

``make signoff`` on commit ``8b147cd`` repeated ``r07`` as one call: the
layout of ``8c355b2`` was up to date, so make rebuilt nothing, and the
sign-off command and every own check ran in turn. The call took 26 minutes
and ended with exit 0.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan-shift: the bad case failed as it must
    SCAN SHIFT PASS: 16 chains, 833 edges
    reset-x: the bad case failed as it must
    reset-x rtl: pass
    reset-x netlist: pass
    shift_sclk_insertion_ps                 271.6          <=350 pass
    shift_sclk_skew_ps                       33.4           <=80 pass
    chain_balance                          0.0016         <=0.10 pass
    check-targets: 6 bad cases failed as they must

Every figure equals that of ``r07`` (setup +107.3 ps, hold +6.3 ps, power
87.7 mW, IR drop 1.68%), and ``record`` now compares them with
``runs/signoff.csv`` and passes. What ``r07`` lists as estimated or left out
holds here too.
