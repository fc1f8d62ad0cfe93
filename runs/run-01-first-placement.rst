Run 1: first placement of the full netlist
==========================================

The first run of the whole RTL (commit 9581b21) through synthesis,
floorplan, global placement, repair and detailed placement, with
``make place BUILD=build/tredegar_che THREADS=6``. It took 36 minutes.

Synthesis gave 189,059 cells and 31,103 um2 of standard cells, about 3.3
times the planned 9,500 um2. At 50% utilization of the free core area the
outline came to 355.97 x 222.48 um. Global placement, with ideal clocks, ended
at a worst setup slack of -748 ps, and repair left -509 ps.

::

   tns max -340423.2
   wns max -509.0
   unit                     endpoints   worst (ps)   total (ps)
   u_responder                    746       -509.0     -44757.4
   u_siphash                     1361       -439.0    -276209.4
   u_scanner                      254       -155.3      -9795.7

Two causes were read off the worst paths:

* The SipHash round stages and the responder's checksum bases were mapped as
  ripple chains of ``MAJx2`` cells (32 in a row on the responder path). The
  default ABC script restructures the prefix adders that the RTL writes out.
  Synthesis now maps with a delay-driven ABC script (``dch``, ``map -D``,
  sizing).
* The scanner's request-end context went through its record select and
  straight into the responder's checksum adders. The responder now registers
  the request end on entry.

Global routing after placement ended with no overflow (after 12 extra
iterations). Utilization was 50.1%. The floorplan check, in the version of
that time, measured 71.3% in the centre of the middle band against the 65%
limit. The check now measures the plan's three bands (see run 2).
