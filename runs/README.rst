Runs
====

One row per run that decided something. Figures are at SS for setup and FF
for hold unless the record says otherwise. A dash means the run did not
reach the stage that gives the figure.

=====  ==========  =========  ==========  =======  ======  ======  ========  =====  =====================
run    commit      level      stage       WNS ns   TNS ns  hold    overflow  DRC    cells
=====  ==========  =========  ==========  =======  ======  ======  ========  =====  =====================
r01    5a1a5eb     all        synthesis   --       --      --      --        --     see r01 (EPG 8 and 4)
=====  ==========  =========  ==========  =======  ======  ======  ========  =====  =====================
