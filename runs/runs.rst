Runs
====

One row a run that decided something. Slack is at the slow corner (setup) and the fast corner (hold),
from the run's own report. Area counts standard cells without fill; the 13 macros add 589,021 um2.

==========  ==========================  ========  =======  ========  =========  =====  =========  ===========
run         stage reached               WNS (ns)  TNS      hold (ns)  overflow   DRC    cells      area (um2)
==========  ==========================  ========  =======  ========  =========  =====  =========  ===========
P1          detailed placement, 96 taps  +0.466   0        n/a       not run    -      76,231     -
P2          detailed placement, 64 taps  +0.335   0        +0.020    not run    -      68,207     1,161,172
==========  ==========================  ========  =======  ========  =========  =====  =========  ===========

Records:

- ``placement_trial.rst``: the first placements, the size lever and the outline.
