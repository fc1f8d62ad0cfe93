Run 4: finalization constant added a stage early
================================================

Run 4 (commit f2177ed, built in ``build/run4``) adds the 0xff of the SipHash
finalization into v2 at the output of the stage before, as run 3's worst path
asked. It took 20 minutes on 6 threads. The core is 361.58 x 225.99 um at
50.0%.

===========================  ==========  ==========
figure                       run 3       run 4
===========================  ==========  ==========
global placement WNS (ps)    -195        -224
placed WNS (ps)              -123.1      -88.1
placed TNS (ns)              -0.92       -0.198
failing endpoints            55          9
SLVT share                   1.2%        0.3%
===========================  ==========  ==========

Seven of the nine endpoints are bit 255 of a SipHash stage's state (v3's top
bit, the end of the carried v3 with its message word), and the other two miss
by under 2 ps in the responder and the scanner::

   Startpoint: u_siphash.ring[3].u_stage.out_state[195]$_DFF_P_
   Endpoint: u_siphash.ring[4].u_stage.out_state[255]$_DFF_P_
        -88.1   slack (VIOLATED)

This is still outside the 5% bar (-50 ps). The congestion estimate and the
floorplan check were not run on this database before the stop.
