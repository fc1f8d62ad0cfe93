Run 2: delay-driven mapping and a registered request end
========================================================

Run 2 (commit cda9920) repeated run 1 with the two fixes that run 1's paths
called for: synthesis maps with a delay-driven ABC script, and the responder
registers the scanner's request end before its checksum adders. It took 20
minutes on 8 threads.

The cell count rose from 189,059 to 204,394, because the faster adders are
larger, and the core grew to 361.15 x 225.72 um at the same 50.1%. Placed
timing improved by 430 ps.

===========================  ==========  ==========
figure                       run 1       run 2
===========================  ==========  ==========
cells after synthesis        189,059     204,394
global placement WNS (ps)    -748        -211
placed WNS (ps)              -509.0      -79.8
placed TNS (ns)              -340.4      -10.8
failing endpoints            2,659       331
SLVT share                   2.2%        1.2%
global routing overflow      0           0
===========================  ==========  ==========

The remaining misses are in the SipHash loop (301 endpoints, worst -79.8 ps).
The worst path starts at a stage's round-step flag, which selects the message
word into v3 ahead of the first two adders. Its buffer tree of 64 loads crosses
the stage, and one buffer alone takes 210 ps::

     1    1.5   17.6   12.3   67.6 v _299160_/Y (INVx1_ASAP7_75t_SL)
    20   63.0   18.7   27.7   95.3 v place37638/Y (BUFx10_ASAP7_75t_SL)
     3    3.2   32.4  209.7  305.0 v place37630/Y (BUFx6f_ASAP7_75t_SL)

The fix that followed (run 3) adds the word into v3 at the output of the stage
before, where the step flag is known a cycle early, so that the first adders
start from a register.

The floorplan check passed every item on this database: region density 49.0%
in the south band, 57.7% in the middle band with the final revision's 8% added
there, 50.0% in the north band.
