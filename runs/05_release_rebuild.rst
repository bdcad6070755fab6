=====================================
Run 5: Rebuild from a clean checkout
=====================================

A fresh clone of commit 82cc243, with an empty build folder and an empty HOME, was
rebuilt and signed off by the one command ``make signoff THREADS=8``. The run took
26 minutes: synthesis to GDS, the whole sign-off, the hand-off views, and the
project's own checks. Since run 4 the RTL and the layout scripts are unchanged apart
from comments, and the bench gained the abort scan around the update start.

The routed DEF came out byte for byte equal to run 4's, so every layout figure of
run 4 holds. The sign-off run ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

The record check compared the run's main figures with runs/signoff.csv (written by
run 4) and found them within 2%. The own checks gave the same lines as run 4:

::

    clk          10173     193.2     203.8     218.7      25.5   pass (limits 350, 80)
    clk_axi        252     195.5     203.3     210.3      14.8   pass (limits 420, 80)
    clk_axi mean -0.5 ps from clk's   pass (limit 30)
    pass stage_slack: every stage met
    pass slvt_share: 16.5% of cells are SLVT, limit 28%
    pass  register fanout        largest 27, 0 over 32
    SCAN PASS
    BENCH PASS                                 (four-state run)

Mutants in this run: 28 of 30 over all modules and 15 of 20 in control logic, the same
survivors as in run 4. Coverage: 99.4% of lines and 98.2% of branches.

Not run here: the timing ECO stage (``make eco``), which has nothing to repair on this
database, and CI's early sign-off, which a CI run of the same commit made.
