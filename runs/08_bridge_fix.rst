Bridge fix for short fabric resets
==================================

Cause
-----

A ``fabric_rst_n`` pulse that no rising edge of ``fabric_clk`` sees still
clears the bridge's reset synchronizer, which then holds the bridge in
reset for the next two edges. The bridge finished every busy transfer with
ERROR while its synchronized reset was low, so a read whose address phase
came at the first of those edges was answered ERROR, although the
interface specification serves it. The ``reset_fabric`` case with 16 such
pulses (0.30 to 0.75 ns) failed 16 of 16 (run 05) and was kept behind
``+short_resets``.

Fix
---

A busy transfer is now finished with ERROR in reset only if its address
phase came before the synchronized reset, that is, unless the address phase
was the cycle before and the reset was already low then. A transfer taken
at the reset's first edge waits for the release as one that starts in a
longer reset does, and is answered ERROR two cycles after its address
phase if the reset lasts. The RTL change is commit 4882400, and the 16 short
pulses now run in both ``reset_fabric`` runs of the bench. The top's bench
check on commit 4882400 then passed 16 of 16 items.

Mutant 21 of the top's draw (the first stage of the fabric reset
synchronizer stuck at 1) releases the bridge one edge early. With the fix,
a read after a short pulse is served either way, so the short resets do not
catch it; its verdict after the fix is given by the mutant run of the
closing sign-off.

Layout of the fixed top
-----------------------

The bridge change moved the synthesis draw of the whole top, and the
estimate of the parser's next-state path (``u_parser.cur[15]`` to
``cur[418]`` in both base engines) went from 8 ps to 101 ps short of the
core clock. Layout ended global routing at -48.5 ps (SS), behind the floor
of -25 ps for detailed routing, on four endpoints of that path: a chain of
eleven AO331 cells that repair could size but not restructure.
Synthesis at high effort (commit d97f12c) built the same path faster, with
fewer cells, and the top then routed without a marker. The partition's
netlist is unchanged.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - run 06, frozen RTL
     - bridge fix, medium effort
     - bridge fix, high effort
   * - cells after synthesis
     - 42,438
     - 42,057
     - 40,103
   * - synthesis estimate, core clock
     - -8 ps
     - -101 ps
     - +3 ps
   * - setup after the tree, SS
     - +21.5 ps
     - -48.7 ps
     - +22.8 ps
   * - setup after global route, SS
     - +13.0 ps
     - -48.5 ps
     - +16.7 ps
   * - setup after detailed route, SS
     - +21.0 ps
     - not routed
     - +20.3 ps
   * - hold after detailed route, FF
     - +8.2 ps
     - not routed
     - +7.8 ps
   * - flat timing, setup SS / hold FF
     - +21.0 / +8.4 ps
     - not routed
     - +20.3 / +5.8 ps
   * - router markers
     - 0
     - 
     - 0

Flat timing (``make flat-timing-check``) passed in all three modes at both
corners. Its core clock skew at SS came out at 68.8 ps over both levels
(56.6 ps within the top's own tree), against 38.7 ps in run 06. The
worst hold endpoints are scan inputs of the base engines' input buffers
and arithmetic decoders.

This layout was made from commit 4882400 with the synthesis effort of
commit d97f12c given on the command line; the closing sign-off rebuilds
both levels from a clean clone. Nothing here was run through sign-off.
