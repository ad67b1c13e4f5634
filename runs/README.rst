Runs
====

One row per run that decided something. Setup figures are in ns at SS, with
ideal clocks until a clock tree is built; hold is the worst in ps over SS and
FF. DRC counts markers of rules that stock blocks do not break. Hold bufs
counts a routed level's hold buffers by ``make hold-buffers-LEVEL`` (r25
counted r24's). Sign-off rows give the sign-off command's figures. A dash means
the run did not reach the stage that gives the figure or did not count it.

===  =======  ==========  =========  =======  ======  =====  ========  ===  =========  ==============================
run  commit   level       stage      WNS ns   TNS ns  hold   overflow  DRC  hold bufs  cells
===  =======  ==========  =========  =======  ======  =====  ========  ===  =========  ==============================
r01  5a1a5eb  all         synthesis  --       --      --     --        --   --         see r01 (EPG 8 and 4)
r02  ababe0e  l2p_bank    placement  +0.0001  0       --     --        --   --         19,897 placed
r03  385864a  l2p_update  placement  -0.651   -892    --     --        --   --         first placement
r03  ababe0e  l2p_update  placement  +0.0012  0       --     --        --   --         28,453 placed
r04  f0f6cf5  l2p_top     placement  -0.227   -1.444  --     --        --   --         older update views
r04  f4e3d5a  l2p_top     placement  +0.0007  0       --     --        --   --         20,310 placed in the spine
r05  1be7efd  all         mutants    --       --      --     --        --   --         see r05
r06  4c299ef  l2p_bank    tree       +0.0101  0       +8.2   --        --   --         547 hold buffers, scan by leaf
r06  4c299ef  l2p_update  tree       +0.0019  0       +8.9   --        --   --         872 hold buffers
r07  4c299ef  l2p_update  signoff    -0.053   -6.53   +2.2   0         0    --         35,144 cells, 60.7%, FAIL
r08  2aa2a23  l2p_bank    signoff    -0.0081  -0.047  +3.4   0         0    --         24,274 cells, 46.5%, FAIL
r09  9635399  l2p_top     groute     -0.105   -7.52   -9.3   0         --   --         detailed route stopped
r10  63e9a3b  l2p_update  signoff    -0.0155  -0.077  +0.6   0         0    --         31,709 cells, 50.2%, FAIL
r11  9bcbb82  l2p_top     signoff    -0.0523  -1.93   +5.8   0         65   --         routed, 25,792 cells, FAIL (supply)
r12  93b1b05  all         bench      --       --      --     --        --   --         see r12 (review cases, test=ordering)
r13  1b4348a  l2p_bank    signoff    -0.0356  -0.122  +7.3   0         0    --         make signoff, 22,390 cells, 46.8%, FAIL
r13  1b4348a  l2p_update  signoff    -0.0138  -0.046  -3.7   0         0    --         make signoff, 30,474 cells, 50.4%, FAIL
r13  1b4348a  l2p_top     signoff    -0.1015  -12.93  +1.4   0         0    --         make signoff, 26,918 cells, supply whole, FAIL
r14  5093960  l2p_bank    signoff    +0.0053  0       +0.3   0         0    --         21,876 cells, 46.6%, open on slew alone
r14  5093960  l2p_update  signoff    -0.0049  -0.007  -2.9   0         0    --         30,474 cells, 50.4%, FAIL
r15  2be614e  l2p_top     signoff    -0.0856  -0.156  -2.7   0         --   --         access register, r14 partitions, no drc, FAIL
r16  78e8a60  l2p_update  signoff    -0.0057  -0.009  +9.5   0         0    --         buffer ECO: 195 cells, hold and slew pass, FAIL
r17  b1dc684  l2p_bank    signoff    +0.0149  0       +10.9  0         0    --         rebuilt, 21,904 cells, 46.6%, OPEN (clock-pin slew)
r17  b1dc684  l2p_update  signoff    -0.0018  -0.002  +9.8   0         0    --         rebuilt, 30,703 cells, 50.7%, OPEN (setup)
r17  b1dc684  l2p_top     tree       -0.1069  -0.346  +7.3   --        --   --         bank clock drivers, pins within 9.4 ps
r17  b1dc684  l2p_top     groute     -0.0837  -0.863  +0.5   0         --   --         GC port clock gates and read grant
r17  5bdcfd5  l2p_top     tree       -0.0834  -0.404  +8.9   --        --   --         queue gate change; read grant only
r18  d58601e  l2p_top     tree       +0.0135  0       +7.4   --        --   --         read bus owner, access skid entry
r18  d58601e  l2p_top     groute     -0.0330  -0.352  +7.7   0         --   --         4.5 min, fill write data paths
r18  d58601e  l2p_top     signoff    +0.0138  0       +9.3   0         0    --         28,918 cells, 71.2%, FAIL (net name clash)
r19  a3f06fe  l2p_top     groute     -0.0330  -0.352  +7.7   0         --   --         tree onward, clock driver nets named apart
r19  a3f06fe  l2p_top     signoff    +0.0145  0       +9.3   0         0    --         28,918 cells, 71.2%, FAIL (stale pending rows)
r20  c628b08  l2p_update  signoff    -0.0018  -0.002  +9.8   0         0    --         ECO stage again, 31,914 cells, 50.7%, OPEN (setup)
r20  c628b08  l2p_bank    signoff    +0.0069  0       +7.6   0         0    --         clock window, 24,617 cells, 46.8%, PASS
r21  68775b8  l2p_update  signoff    +0.0078  0       +9.8   0         0    --         hold restore mended, 31,915 cells, 50.7%, PASS
r21  fd7a779  l2p_top     tree       -0.0066  -0.007  +8.1   --        --   --         1,308 partition input buffers, 100 ps views
r21  fd7a779  l2p_top     groute     -0.0447  -1.72   -10.6  0         --   --         before repair; repair stopped (2 min a net)
r22  03d60ab  l2p_top     groute     -0.0497  -1.49   -13.3  0         --   --         partition input drivers sized, 14 min
r22  d986ece  l2p_top     final      -0.0099  -0.010  +9.7   0         0    --         33,926 cells, 71.6%, one scan input path
r22  d986ece  l2p_top     signoff    -0.0099  -0.010  +7.6   0         --   --         no drc, 71.6%, FAIL (port skew, one register)
r22  9f104eb  l2p_top     signoff    -0.0099  -0.010  +7.6   0         0    --         full run, drc passes, OPEN (slack, clocks)
r23  e177610  l2p_top     final      +0.0022  0       +9.2   0         0    --         ECO on r22 route, 33,928 cells, 71.6%
r23  e177610  l2p_top     signoff    +0.0022  0       +9.2   0         0    --         port clock, pair removal, margins, 71.6%, PASS
r24  5190062  l2p_bank    signoff    +0.0069  0       +7.6   0         0    929        make signoff, clean checkout, r20's layout, PASS
r24  5190062  l2p_update  signoff    +0.0078  0       +9.8   0         0    802        make signoff, clean checkout, r21's layout, PASS
r24  5190062  l2p_top     groute     -0.0002  -2e-4   +10.0  0         --   --         tree stage gave 2 mirrored clock buffers
r24  5190062  l2p_top     final      +0.0098  0       +9.9   0         260  --         ECO route stuck at 260 markers
r24  5190062  l2p_top     signoff    +0.0098  0       +10.1  0         260  4,953      command PASS, 260 router markers, not taken
r25  09c9845  l2p_top     final      +0.0084  0       +9.3   0         0    --         ECO routes every net on r24's layout
r26  e7231e2  l2p_update  function   --       --      --     --        --   --         B0 sources, bench, coverage, mutants pass
r26  e7231e2  l2p_top     function   --       --      --     --        --   --         B0 sources, bench, coverage, mutants pass
r27  1a4710b  l2p_bank    signoff    +0.0041  0       +9.2   0         0    878        make signoff, clean checkout, 24,526 cells, 46.8%, PASS
r27  1a4710b  l2p_update  signoff    +0.0124  0       +9.2   0         0    823        make signoff, clean checkout, 32,007 cells, 50.9%, PASS
r27  1a4710b  l2p_top     groute     -0.1593  -2.140  +0.1   0         --   --         update partition's flops clocked 160 ps early, stopped
r27  c4cc2b0  l2p_top     groute     -0.0649  -0.264  +3.4   0         --   --         flops levelled; derated views on loops and req_valid, stopped
r27  5996031  l2p_top     groute     -0.0319  -0.919  +3.0   0         --   --         views with the data path's derate alone; next: route and ECO
r28  6a3bb14  all         bench      --       --      --     --        --   --         four faults, each test failing before its mend (see r28)
r28  5d6dc31  l2p_bank    signoff    +0.0041  0       +9.2   0         0    878        new machine, four threads, 22,013 placed, 46.8%, PASS
r28  5d6dc31  l2p_update  signoff    +0.0124  0       +9.2   0         0    823        new machine, four threads, 30,796 placed, 50.9%, PASS
r28  6a3bb14  l2p_top     groute     -0.0330  -0.502  +6.0   0         --   --         lookup compare beside the lock compare into req_valid
r28  ca2ef5d  l2p_top     groute     -0.0699  -0.578  +8.7   0         --   --         lock compare into req_valid, stopped
r28  ded0028  l2p_top     groute     -0.0475  -0.207  +6.0   0         --   --         compares registered; rd_grant, lock match flops
r28  ac526f8  l2p_top     finish     -0.0248  -0.063  +3.9   0         --   --         routed, ECO stage; match flops from upd_req_valid, rd_grant; not signed off
r29  9b3eb14  l2p_top     groute     -0.0473  -0.583  -0.8   0         --   --         f991035; rd_grant loop, lock match flops
r29  9b3eb14  l2p_top     finish     -0.0252  -0.027  +0.2   0         0    4,494      ECO stage 1,596 swaps, 33,587 cells, 71.6%
r29  9b3eb14  l2p_top     signoff    -0.0252  -0.025  +0.8   0         0    4,494      FAIL: slack, port skew 66.7 ps, levels
r29  773e823  l2p_bank    signoff    +0.0041  0       +9.2   0         0    878        r28's layout on the current RTL, PASS
r29  773e823  l2p_update  signoff    +0.0124  0       +9.2   0         0    823        r28's layout on the current RTL, PASS
r29  773e823  update_b0   finish     +0.0106  0       +8.7   0         0    827        ECO 1 proved: 6 cuts, 135 gates copied
r29  773e823  update_b0   signoff    +0.0110  0       +10.4  0         0    827        251 added, 7 moved, equiv and rtl pass, PASS
r30  3b91a10  l2p_top     tree       -0.0273  -0.817  -50.8  --        --   --         no loop placement step, stopped
r30  3b91a10  l2p_top     tree       +0.0040  0       +9.9   --        --   --         rd_grant gates at the pins, gates up
r30  3b91a10  l2p_top     groute     -0.0384  -0.482  +9.8   0         --   --         write bus select into u_bank1
r30  bafce85  l2p_top     finish     +0.0120  0       +10.2  0         0    3,611      ECO stage 1,647 swaps, 32,779 cells, 71.6%
r30  3b91a10  l2p_top     signoff    +0.0105  0       +10.1  0         0    3,611      PASS, port skew 40.6 ps, flat timing passes
r30  3b91a10  l2p_bank    signoff    +0.0041  0       +9.2   0         0    878        r28's layout on 3b91a10, PASS
r30  3b91a10  l2p_update  signoff    +0.0124  0       +9.2   0         0    823        r28's layout on 3b91a10, PASS
r30  bafce85  update_b0   signoff    +0.0110  0       +10.4  0         0    827        ECO stage made again, 251 added, 7 moved, PASS
r31  79dd8e1  l2p_top_b0  patch      +0.0000  0       +10.2  --        0    --         ECO 2: 1 cut, 217 copies, 241 added, 7 moved
r31  79dd8e1  l2p_top_b0  finish     -0.0171  -0.067  +8.8   0         0    --         ECO stage 1,475 swaps, 33,015 cells, 71.6%
r31  79dd8e1  l2p_top_b0  signoff    -0.0171  -0.067  +7.3   0         --   --         FAIL: slack; drc not run; 282 added, 7 moved
r31  ec1a925  l2p_bank    release    +0.0041  0       +9.2   0         0    878        r28's layout, --release PASS
r31  ec1a925  l2p_update  release    +0.0124  0       +9.2   0         0    823        r28's layout, --release PASS
r31  7c9b5aa  l2p_top     release    +0.0105  0       +10.1  0         0    3,611      r30's layout, --release PASS
r31  7c9b5aa  update_b0   release    +0.0110  0       +10.4  0         0    827        ECO 1, --release PASS
r32  09bab83  l2p_bank    signoff    +0.0041  0       +9.2   0         0    878        rebuilt on a new machine, PASS
r32  09bab83  l2p_top     finish     +0.0120  0       +10.2  --        --   --         rebuilt, as r30's finish row
r32  09bab83  update_b0   finish     +0.0106  0       +8.7   --        --   --         ECO 1 rebuilt, same plan
r33  a3d9ccb  l2p_bank    signoff    +0.0041  0       +9.2   0         0    --         V6 rule in the flow, PASS
r33  a3d9ccb  l2p_update  signoff    +0.0124  0       +9.2   0         0    --         V6 rule in the flow, PASS
r33  a3d9ccb  l2p_top     finish     +0.0120  0       +10.2  --        --   --         1 V6 pair 40 nm (own check)
r34  a6d979f  l2p_bank    signoff    +0.0041  0       +9.2   0         0    --         V6 table rule (3facf5a), PASS
r34  a6d979f  l2p_update  signoff    +0.0124  0       +9.2   0         0    --         V6 table rule (3facf5a), PASS
r34  a6d979f  update_b0   finish     +0.0106  0       +8.7   --        0    --         ECO 1, 247 added, 7 moved
===  =======  ==========  =========  =======  ======  =====  ========  ===  =========  ==============================
