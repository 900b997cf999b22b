Run 11: north RAM grid, descriptor RAM gap, divider clock buffer
================================================================

Run 11 takes the changes that run 10's sign-off called for through global
routing, in a checkout and build folder of its own (commit d63dd76 for the
flow and the RTL). Detailed routing was started once, alongside run 10's
whole sign-off run, and the kernel stopped it with signal 9 at 20% of its
first pass, when its memory reached 24.6 GB. It has not run since, so run
11 has no routed database yet.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from run 10
   * - ``m_axis_tlast`` is a register of its own beside ``m_axis_tvalid``,
       with a reset (``rtl/rse_out.sv``)
     - The four-state check found ``m_axis_tlast`` unknown from the reset
       to the first beat, because it was a bit of the output register,
       which has no reset.
   * - M8 pairs between the regular ones over the north RAM row, M5 pairs at
       a fifth of the core pitch over the indirection and flow RAMs, and M5,
       M6 and M7 pairs over the descriptor RAM (``flow/pdn.tcl``)
     - Static IR drop of 6.47% on VDD and 6.01% on VSS, both at the
       descriptor RAM, against 3%. The same grid rebuilt with pdngen on a
       copy of run 9's database read 3.68% and 2.66%.
   * - The descriptor RAM stands 96 nm (two M4 tracks) below the flow RAM
       in place of abutting it (``flow/macros.tcl``)
     - The router's last marker in runs 9 and 10, an M4 spacing between the
       flow RAM's lowest pin and the descriptor RAM's edge. M4 needs 72 nm
       from wide metal. A first try with a 1.08 um gap failed the floorplan
       check, which allows a gap under 0.1 um or a channel of 14 um.
   * - The divider's clock pin gets a BUFx16f of its own beside it
       (``flow/cts_repair.tcl``)
     - Sign-off's clock slew check found 69.2 ps against 60 ps at TT at
       ``u_clk/divide$_SDFF_PP0_/CLK``, the one pin over in 14,472. The root
       net runs from the north pin 55 um west to the divider and 103 um
       south to the first buffer of the tree.
   * - The ECO stage of commit 05a6762
     - ``runs/009-eco-patches-whole-signoff.rst``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - descriptor RAM origin
     - (113.276, 168.768) um, abutting the flow RAM
     - (113.276, 168.672) um, 96 nm below it
   * - ``make check_floorplan`` and ``signoff --early`` on the global
       placement
     - pass
     - pass
   * - shift session: cfg_clk lead, then tap
     - 43.4 ps, then -3.5 ps on ``delaybuf_47_core_clk``
     - 58.4 ps, then -3.4 ps on ``delaybuf_55_core_clk``
   * - hold buffers in the shift session
     - 1,209
     - 473
   * - instances named ``hold*`` at the tree and at global routing
     - 6,759 and 6,814
     - 6,997 and 7,045
   * - global routing, resources used
     - 22.34%, no overflow
     - 22.71%, no overflow
   * - global routing wire length
     - 731,507 um
     - 740,827 um
   * - setup at the end of global-route repair (two-corner session)
     - +10.1 ps
     - +10.0 ps
   * - hold at the end of global-route repair (two-corner session)
     - -34.2 ps at ``s_axil_rdata[25]``, 82 buffers inserted
     - -47.2 ps at ``s_axil_rdata[19]``, 227 buffers inserted

The hold figures of the two-corner session are the AXI4-Lite outputs, where
that session mixes the corners in cfg_clk_out's latency and single-corner
sign-off has met hold in runs 9 and 10. Run 11's are 13 ps worse and took
145 more buffers. The divider's new buffer delays cfg_clk, and with it the
forwarded clock, by the buffer's delay, which is the likely cause; it has
not been isolated.

Not run
-------

Detailed routing, the final stage, the ECO, the views, the measurements and
sign-off. The new grid's DRC and IR drop, the router's result at the
descriptor RAM gap and the divider pin's slew are therefore not known. The
function checks ran on the RTL change: ``signoff run --only design,bench``
passed 14 of 14 runs, and ``--only coverage,mutants`` passed with the same
three survivors as before. The four-state check on run 11's synthesized
netlist found five unknown outputs in place of six, ``m_axis_tlast`` no
longer among them.
