Run 3: message word added a stage early
=======================================

Run 3 (commit cda9920) moved the v3 message-word injection of each SipHash
round to the output of the stage before, as run 2's worst path asked. It took
20 minutes on 8 threads. The core is 361.58 x 225.99 um at 50.0%.

===========================  ==========  ==========
figure                       run 2       run 3
===========================  ==========  ==========
global placement WNS (ps)    -211        -195
placed WNS (ps)              -79.8       -123.1
placed TNS (ns)              -10.8       -0.92
failing endpoints            331         55
global routing overflow      0           0
===========================  ==========  ==========

The total shortfall fell by a factor of 12, but the worst path got worse: it
now starts at the finalization step flag (``out_steps[2]``), which puts 0xff
into v2 ahead of the first adders, the same pattern as the word into v3. The
three worst endpoints of the loop (-123, -117 and -87 ps) all end on bit 255
of the next stage's state::

   Startpoint: u_siphash.ring[0].u_stage.out_steps[2]$_SDFF_PP0_
   Endpoint: u_siphash.ring[1].u_stage.out_state[255]$_DFF_P_
        -123.1   slack (VIOLATED)

Outside the SipHash loop one responder and one scanner endpoint miss by 5.5 and
4.2 ps. The fix that followed adds the 0xff into v2 at the output of the stage
before, like the message word. It passes the bench. A run of it (run 4) was
started in this session and is not recorded here.
