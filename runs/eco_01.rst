eco_01: LOWEST_RATE on the spare cells of route_13
==================================================

``make eco-map eco-apply eco-final`` on the database of ``route_13`` with
commit 7df600d, then ``make eco-signoff-run``.

The map (``eco/map_change.py map --description``) proved the description
``eco/lowest_rate/change.v`` equal to the patched netlist at the 8 changed
and 3 new registers, reused 10 proved base nets (among them the ``CTRL``
write enable and the write data bits) and mapped the rest onto 2 AO22, 2
AOI22, 18 INV, 25 NAND2, 21 NOR2, 1 OAI22 and 1 XOR2, with three spare flops
for ``u_regs.lowest_rate_field[2:0]``. ``eco/apply_change.tcl`` moved 213
pins and routed 113 nets again, with 0 violations and no antenna
violation::

  eco: PASS 60707 cells unchanged, 213 pins moved, 113 nets routed again

Sign-off of ``signoff/frl_tx_lowest_rate.toml``: SIGNOFF FAIL, 27 checks
passed, ``electrical`` and ``equiv`` failed::

  fail slew/full/SS: 8 pins over; worst spare_g_lane0_0_nor2x1_0/A 0.3557 ns (at most 0.32)
  fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axi_araddr[3], s_axi_araddr[4], s_axi_araddr[5]
  error registers: 31 of 4945 registers' next states are undecided: u_island_fifo.pkt_data[152], ...

``frozen`` passed on every kept item (base layers, ports, pins, pin order,
outline, clock tree), and ``rtl``, ``bench``, ``gatesim``, ``coverage`` and
``mutants`` (27 of 30, 20 of 20 in control logic) passed on the patched
copy. The slew misses sit on long nets to the groups far from ``u_regs``
and ``u_training``, where the map found no free NAND2 or NOR2 nearer. The
port misses come from binding the description's inputs to the port nets
rather than to the nets behind the ports' buffers. The undecided registers
are the same 31 that sign-off's ``rtl`` check leaves to random runs in the
base as well.

``make eco-own``: the switch, four-state, SLVT, Gray skew and clock checks
in every mode, the scan shift through all 8 chains and the worst paths pass.
``eco-timing`` stopped on an error in ``eco/change_timing.tcl`` (line 39
asks a path end for ``start_pin``), so the ECO's own timing reading and its
gap to sign-off are missing. Not run: the views and the layout picture.
