Runs
====

One row per run that decided something. Setup figures are at SS with ideal
clocks until a clock tree is built. A dash means the run did not reach the
stage that gives the figure.

=====  =======  ==========  =========  ========  =======  ====  ========  ===  =========================
run    commit   level       stage      WNS ns    TNS ns   hold  overflow  DRC  cells
=====  =======  ==========  =========  ========  =======  ====  ========  ===  =========================
r01    5a1a5eb  all         synthesis  --        --       --    --        --   see r01 (EPG 8 and 4)
r02    ababe0e  l2p_bank    placement  +0.0001   0        --    --        --   19,897 placed
r03    385864a  l2p_update  placement  -0.651    -892     --    --        --   first placement
r03    ababe0e  l2p_update  placement  +0.0012   0        --    --        --   28,453 placed
r04    f0f6cf5  l2p_top     placement  -0.227    -1.444   --    --        --   older update views
r04    f4e3d5a  l2p_top     placement  +0.0007   0        --    --        --   20,310 placed in the spine
r05    1be7efd  all         mutants    --        --       --    --        --   see r05
=====  =======  ==========  =========  ========  =======  ====  ========  ===  =========================
