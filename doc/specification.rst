kupang-scan specification
=========================

kupang-scan stitches scan chains into a placed ASAP7 block and revisits them
once the clock tree exists. A Tcl layer runs inside OpenROAD, reads the
database, hands a snapshot to the Python planner, applies the planner's edits
and writes the results. The planner makes every decision, so you can test it
without OpenROAD.

Commands
--------

Every command is ``kupang-scan COMMAND [options]``. Paths may be relative to
the working directory. Every pass that reads a design takes the same inputs.

=====================  =============================================================
Option                 Meaning
=====================  =============================================================
``--lef F``            technology LEF first, then cell and macro LEFs (repeatable)
``--lib-fast F``       Liberty of the fast corner (repeatable, macros included)
``--lib-slow F``       Liberty of the slow corner (repeatable, macros included)
``--odb F``            the placed database, or ``--def F`` with ``--verilog F``
``--sdc-shift F``      the shift-mode SDC
``--sdc-func F``       the functional SDC
``--config F``         the scan configuration (TOML, below)
``--out DIR``          the output folder; nothing is written there until the pass
                       has succeeded
``--spef-fast F``,     parasitics for ``reorder`` and ``verify --timing`` (optional;
``--spef-slow F``      without them the parasitics are estimated from placement)
=====================  =============================================================

=================  ===================================================================
Command            Does
=================  ===================================================================
``stitch``         swaps registers for their scan twins, gives clock gates test
                   control, partitions and orders chains across clocks and edges,
                   inserts lockup latches, balances lengths and legalizes
``stitch``         with ``--previous F``, keeps the chains of an earlier SCANDEF,
                   takes in new registers and rebalances with the fewest moves;
                   ``--keep-order-margin P`` (5) sets how much more a kept order,
                   and the kept chains together, may cost (see Incremental stitch)
``reorder``        after clock-tree synthesis: times the shift hops with propagated
                   clocks, reorders inside the balance, adds or removes lockup
                   latches, inserts delay cells on scan-only branches and lists
                   what stays open (``--chains F``, the chain file of the stitch);
                   with ``--flow-hold-repair`` it leaves the hops within one clock
                   to the flow's hold repair once the flow's SDC (``--sdc-flow F``)
                   times them alike (see Hops left to the flow)
``reorder``        with ``--previous F``, the SCANDEF that ``stitch --previous``
                   read, takes no register of it off its chain and reports the
                   final chains against it (see With a previous SCANDEF)
``reorder``        with ``--check-left --report F``, times the hops that the report
                   left to the flow on a database after the flow's repair, and
                   exits with status 1 where one still misses hold
``reorder``        with ``--wire-rc F``, estimates the parasitics with the wire RC
                   that the Tcl file F sets, in place of the platform's, in the
                   pass and in ``--check-left`` alike (see Shift view)
``verify``         traces every chain of a netlist or database against the SCANDEF
                   and chain file (``--netlist F`` or ``--odb F``, ``--scandef F``,
                   ``--chains F``, ``--config F``, ``--library F`` or ``--lib F ...``,
                   optional ``--sdc-shift F``); writes ``DESIGN.verify.json`` and
                   ``.txt`` into ``--out``; exit status 1 on any fault
``verify``         with ``--timing``, also times every scan hop in the shift mode
                   (``--odb F``, ``--lib-fast F``, ``--lib-slow F``,
                   ``--sdc-shift F``, optional ``--spef-fast F --spef-slow F``)
                   and writes the timer's log as ``DESIGN.verify.timing.log``
``shift-bench``    writes a self-checking Verilog testbench that shifts known
                   patterns through every chain (``--chains F --netlist F
                   --out F``)
``lockup-bench``   simulates two copies of a netlist in the functional mode, one
                   with every lockup latch's output forced, and compares them each
                   cycle (``--netlist F --chains F --out DIR``, ``--library F`` or
                   ``--lib F ...``, see Lockup bench)
``replay``         reapplies a change list to a database (``--odb F --changes F
                   --lib-fast F --lib-slow F --out DIR``) without running the
                   placer, and reads the Liberty of both corners with the database
``scan-wire``      measures the routed wire that serves the scan path alone
                   (``--odb F --config F``, ``--library F`` or ``--lib F ...``,
                   ``--out F.json``); it needs no chain file, so it measures any
                   branch alike
``library``        writes the scan library derived from Liberty (``--lib F ...
                   --out F``)
``plan``           the planner alone, as the Tcl layer calls it (``plan stitch
                   --snapshot F --library F --config F --out DIR``); it writes the
                   change list up to ``ks::legalized``, the chain file, SCANDEF and
                   report into DIR; ``plan reorder`` also takes ``--chains F``
``retimed``        adds the retimed hops to a reorder report, as the Tcl layer
                   calls it (``--report F --timing F --config F``)
=================  ===================================================================

Every command that takes ``--lib`` takes one or more files after it, and the
option may be repeated.

A pass writes these files into ``--out``, named after the design.

========================  ===========================================================
File                      Content
========================  ===========================================================
``DESIGN.odb``            the edited database
``DESIGN.v``              the edited netlist
``DESIGN.scandef``        the SCANCHAINS section, exact for ``DESIGN.v``
``DESIGN.chains.json``    the chain file for pattern generation
``DESIGN.changes.tcl``    the replayable change list
``DESIGN.report.json``    the report; ``DESIGN.report.txt`` is the same as text
``snapshot.json``         the snapshot the planner read
``work/``                 the pass's working files (``args.tcl``, ``config.json``,
                          ``library.json`` and ``openroad.log``), kept for diagnosis
                          and read by no other pass
========================  ===========================================================

Exit status is 0 on success, 1 when ``verify`` or a check finds a fault
(an SDC exception that reaches a scan pin included), 2 on bad or unsupported
input, and 3 when the plan cannot be made to fit the design (for example a row
segment without room for the larger scan twins). An input error is printed as ``kupang-scan:
error: ...`` and leaves every input file untouched and ``--out`` without
results.

Scan configuration
------------------

The scan configuration is a TOML file. Instance names are those of the
database (for example ``u_core.cnt_q_reg[3]``), and ``*`` is the only
wildcard. It matches any run of characters, including dots and slashes.

.. code-block:: toml

   chains = 8
   scan_enable = "scan_en"
   scan_in = ["scan_in[0]", "scan_in[1]"]        # one port a chain
   scan_out = ["scan_out[0]", "scan_out[1]"]

   [shift]
   test_mode = 1                                 # every other test control and its shift value

   [[segment]]                                   # at most one; kept whole and in order
   name = "cfg_shadow"
   cells = ["u_cfg.shadow_reg[0]", "u_cfg.shadow_reg[1]"]   # scan-in side first

   [[exclude]]
   cells = ["u_dbg.*"]
   reason = "debug state, observed through its own port"

   [dont_touch]
   cells = ["u_crc_ref.*"]                       # treated as dont-touch beside the database's own flags

   [cells]                                       # optional; the defaults are shown
   lockup_rise = "DLLx1_ASAP7_75t_R"             # after a rising launch
   lockup_fall = "DHLx1_ASAP7_75t_R"             # after a falling launch
   delay = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R",
            "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]
   scan_out_buffer = "BUFx2_ASAP7_75t_R"         # drives each scan-out port; "" for none

   [margins]
   hold_ns = 0.010                               # routing margin on predicted hold slack

The number of ``scan_in`` and ``scan_out`` ports must equal ``chains``. A
missing key, an unknown key, a name that matches nothing (an instance
pattern, a port, a ``[shift]`` control or a ``[cells]`` master), or a segment
longer than the longest balanced chain is an input error.

Scan library
------------

The planner derives the scan library from Liberty by output functions,
because ASAP7 stores the inverted value (the next state of ``SDFHx1`` is
``!D`` or ``!SI``). A cell is a scan cell when its output, with the enable low,
is the same function of D as a plain flop's output is of D, and with the
enable high the same function of SI. The twin of a plain flop has the same
edge, output polarity and asynchronous pins, with the nearest drive strength.

The library is a JSON file (``kupang-library 1``).

.. code-block:: json

   {"format": "kupang-library 1",
    "cells": {
      "DFFHQNx1_ASAP7_75t_R": {"kind": "flop", "edge": "rise", "clock": "CLK",
          "data": "D", "output": "QN", "inverting": true, "async": [],
          "scan": null, "twin": "SDFHx1_ASAP7_75t_R",
          "pin_map": {"CLK": "CLK", "D": "D", "QN": "QN"},
          "width_um": 1.08, "area_um2": 0.2916},
      "SDFHx1_ASAP7_75t_R": {"kind": "flop", "edge": "rise", "clock": "CLK",
          "data": "D", "output": "QN", "inverting": true, "async": [],
          "scan": {"si": "SI", "se": "SE"}, "twin": "SDFHx1_ASAP7_75t_R"},
      "DLLx1_ASAP7_75t_R": {"kind": "latch", "enable": "CLK",
          "transparent": "low", "data": "D", "output": "Q", "inverting": false},
      "ICGx1_ASAP7_75t_R": {"kind": "clock_gate", "clock": "CLK",
          "enable": "ENA", "test_enable": "SE", "output": "GCLK"},
      "HB1xp67_ASAP7_75t_R": {"kind": "buffer", "input": "A", "output": "Y",
          "inverting": false}},
    "lockup": {"rise": "DLLx1_ASAP7_75t_R", "fall": "DHLx1_ASAP7_75t_R"},
    "delay": ["HB1xp67_ASAP7_75t_R", "..."]}

``kind`` is one of ``flop``, ``latch``, ``clock_gate``, ``buffer``,
``inverter`` and ``other``. The library that ``reorder`` writes also carries
``delay_timing``, which gives each delay cell's delay in nanoseconds at the
fast corner (``fast_ns``, the lesser of rise and fall) and at the slow corner
(``slow_ns``, the greater). Both are read from the Liberty tables at an input
slew of 10 ps and a load of 0.7 fF, which is what a delay cell sees beside the
launching register. Only the kinds that the planner and ``verify`` use
carry their pins. On the installed kit this gives the following.

=============================  ============  ==================================
Plain cell                     Scan twin     Note
=============================  ============  ==================================
DFFHQNx1, x2, x3               SDFHx1, x2,   QN only, so every stage inverts
                               x3
DFFLQNx1, x2, x3               SDFLx1, x2,   falling edge, QN only
                               x3
DFFHQx4, DFFLQx4, DFFASRHQNx1  none          left off as ``no_scan_twin``
=============================  ============  ==================================

Which registers go on a chain
-----------------------------

A register is scannable when it has a scan twin (or already is a scan cell),
is not dont-touch, drives no dont-touch net, is not excluded by the
configuration, and in shift mode sees exactly one clock from a port on a
known edge. Every other register is left off with exactly one of these
reasons, checked in this order.

=========================  ======================================================
Reason                     Meaning
=========================  ======================================================
``excluded``               named in ``[[exclude]]``; the configured reason is printed
``dont_touch``             the instance is dont-touch in the database or the
                           configuration
``dont_touch_net``         its output drives a dont-touch net
``no_scan_twin``           its master has no scan equivalent
``gate_dont_touch``        behind a dont-touch clock gate that cannot be given
                           test control; the gate is named
``no_shift_clock``         no clock reaches its clock pin in shift mode
``multiple_shift_clocks``  more than one clock reaches its clock pin
``clock_not_from_port``    its clock does not come from a port
=========================  ======================================================

Shift clocks are found by one routine of the Tcl layer, which every pass uses.
It reads the shift SDC, applies the shift values at the registers' scan-enable
pins and at the test-control ports, and leaves the clock gates' enables free,
because OpenSTA passes no rising edge through an ``ICGx1`` whose enable is
held at 1. A pass stops with an input error if a register behind a clock gate
shows no clock. Every clock gate whose output reaches a scannable register
gets its test enable (``SE`` on ``ICGx1``) tied to the scan enable.

Chain rules
-----------

A domain is a shift-mode clock with an edge. The hop from one chain element to
the next follows this table, where A launches and B captures.

===================  ======================  ======================
A to B               same clock              different clock
===================  ======================  ======================
falling to falling   direct                  DHLx1 clocked by A
falling to rising    direct, half a cycle    direct, half a cycle
rising to rising     direct                  DLLx1 clocked by A
rising to falling    DLLx1 clocked by A      DLLx1 clocked by A
===================  ======================  ======================

Without the latch, a rising-to-falling hop lets B capture the value that A took
half a cycle earlier, so B would only copy A. The latch holds A's old value
until the falling edge. A lockup latch adds no shift cycle and does not count
in the chain's length. A flow's repair may resize a latch, so ``verify`` takes
any latch of the scan library that opens on the same clock level, keeps the
polarity and has the same asynchronous pins as a lockup cell (DLLx2 for DLLx1)
as a lockup latch too, also where the chain file names the other size. A flop
must have the chain file's master exactly. A chain holds its falling segments
ahead of its rising ones, which keeps latches to the domain changes.

A synchronizer is a run of registers of one domain in which the first stage's
D comes from a register of another clock or from an input port, through at
most four cells, and each stage but the last feeds only the next stage through
buffers and inverters. A port that reaches an asynchronous set or reset pin is
a reset and starts no run. A run found this way that is no synchronizer costs
only an ordering constraint. A run ends where the clock edge changes, because
a falling-edge capture of an input that is sampled again on the rising edge
(the usual half-cycle capture) is no crossing. The run is one ordered unit
of its chain, with no lockup latch inside it, and a chain never ends inside it.

The pre-ordered segment is kept whole and in its order in one chain. It counts
towards that chain's length.

Balance means that every chain holds L or L+1 registers, where L is the floor
of the scannable count over the number of chains.

Scan-out buffer
~~~~~~~~~~~~~~~

A chain's last register usually sits far from its scan-out port, since the
ports of a block often lie together on one edge (50 to 190 um on the link
controller's drop). If the port's wire hangs on the register's own output
net, it becomes part of a functional net. The flow's design repair then
buffers that net, functional loads can end up behind the repair buffers, and
the flow's hold repair at placement counts a buffer delay that routing
changes. On the drop, a register that ended a chain drove an SRAM's write-data
pin through such a buffer and missed hold at the fast corner by 17.6 ps after
routing, where the baseline, in which that register ended no chain, had a
delay cell on the same path.

The stitch therefore drives each scan-out port through a buffer of its own,
``ks_scanout_<chain>_<n>``, whenever the chain's last register drives
anything besides the chain. The buffer's input is the only scan load on the
register's output net, and the wire to the port lies on the buffer's output
net alone. It is placed beside the register as a lockup latch is (to its
right, or to its left where the core ends), legalized with the other new
cells and counted in the row capacity check. The buffer is the
``scan_out_buffer`` of ``[cells]`` (default ``BUFx2_ASAP7_75t_R``), which must
be a non-inverting cell of kind ``buffer`` in the scan library. An empty string
places none. Where the configuration names none and the scan library lacks the
default, none is placed and the report's notes say so.

The buffer is no chain element. The chain file and the SCANDEF do not list it,
``verify`` traces the chain's end through it as through any buffer, and the
reorder pass finds it as the first buffer of the scan-out port's run. Where
the reorder pass gives the chain a new last register, the buffer's input moves
to that register's output net and the buffer stays where it was placed. The
stitch report counts the buffers as ``scan_out_buffers``.

Islands and distance
--------------------

SRAM macros and their halos split the core into islands. Distance between two
points is the Manhattan distance plus a penalty of 20 um for each macro
rectangle (halo included) that the straight segment between them crosses. The
distance is finite everywhere, including for an enclosed pocket.

The order of a chain weighs each hop by this distance plus 10 um where the two
registers take their clock from different nets in the placed database (behind
different clock gates, or one gated and one not). Such a hop spans two
subtrees of the clock tree that is built later, and their skew most often
needs a delay cell at the capturing pin, whereas a hop inside one gated net
rarely does. The weight of 10 um cut the hops between clock nets of the
full-size link block from 5,492 to 2,044 and the flow's hold cells after the
tree from 4,797 to 1,969.
The partition of registers into chains is by distance alone, and lengths and
wire are still reported by distance alone.

Snapshot
--------

The Tcl layer writes the snapshot as JSON (``kupang-snapshot 1``). Lengths are
in database units, with ``dbu_per_micron`` given, and times in nanoseconds.

.. code-block:: json

   {"format": "kupang-snapshot 1", "design": "link_top", "stage": "placed",
    "dbu_per_micron": 1000,
    "die": [0, 0, 200000, 200000], "core": [1000, 1000, 199000, 199000],
    "site": {"name": "asap7sc7p5t", "width": 54, "height": 270},
    "rows": [{"name": "ROW_0", "origin": [1000, 1000], "orient": "R0",
              "sites": 3666, "free": [[1000, 5320], [7000, 9000]]}],
    "masters": {"SDFHx1_ASAP7_75t_R": {"width": 1350, "height": 270}},
    "macros": [{"name": "u_ram0", "master": "fakeram7_256x32",
                "bbox": [10000, 10000, 40000, 30000], "halo": [2000, 2000, 2000, 2000]}],
    "ports": [{"name": "scan_in[0]", "direction": "input", "net": "scan_in[0]",
               "location": [0, 52000]}],
    "instances": [{"name": "u_core.cnt_q_reg[3]", "master": "DFFHQNx1_ASAP7_75t_R",
                   "location": [52000, 7000], "orient": "R0", "dont_touch": false,
                   "fixed": false,
                   "pins": {"CLK": "clknet_core", "D": "_0412_", "QN": "_0413_"},
                   "clock": {"name": "clk_core", "edge": "rise", "count": 1,
                             "from_port": true},
                   "gate": "u_core.gate_cnt",
                   "arrival": {"fast": 0.212, "slow": 0.318}}],
    "nets": {"_0413_": {"dont_touch": false,
                        "driver": ["u_core.cnt_q_reg[3]", "QN"],
                        "loads": [["_1200_", "A"], ["PORT", "dbg[3]"]]}},
    "hops": [{"from": "u_core.cnt_q_reg[3]", "to": "u_core.cnt_q_reg[4]",
              "hold_fast": 0.041, "setup_slow": 9.2}],
    "port_buffers": [{"name": "port_buffer_3", "master": "BUFx2_ASAP7_75t_R",
                      "input": ["A", "_0977_"], "output": ["Y", "port_net_3"],
                      "fanout": 1, "x": 1200, "y": 52000}]}

``instances`` lists every flop, latch and clock gate. ``pins`` gives the net
on every connected signal pin. The net on a register's clock pin is the clock
net that the stitch order compares, so a scannable register without a net on
its clock pin stops the pass with an input error. ``clock`` is the shift
clock at the clock pin (for a clock gate, at its ``CLK`` pin), or ``null`` when
none reaches it, with ``count`` the number of clocks seen; ``gate`` names the
clock gate that the register is behind, or ``null``. ``arrival`` is the
arrival of the active edge at the clock pin with propagated clocks, and is
``null`` before the clock tree. ``sources`` lists the registers and input ports found in the fan-in of the
instance's ``D`` pin within four cells, as ``["instance", NAME]`` or
``["port", NAME]``, so that a synchronizer's first stage is seen through
reset gating and a test-mode bypass. Power and ground nets are left out.
``nets`` holds every net that touches a pin of
a listed instance or a port, with its driver and loads as instance and pin
(``PORT`` for a port); constant nets carry ``"constant": 0`` or ``1`` with the
tie cell as driver and its master as ``driver_master``, so that a pass can
remove a tie cell that its edits leave serving nothing. ``rows[].free`` lists the free gaps of each row in x. A macro's ``halo`` is
given as left, bottom, right and top.
``hops`` is present only in the snapshot of a reorder pass. It lists every
hop between two cells of a chain in the order of the chain file, with the
worst slack at the capturing pin (``SI``, or ``D`` of a lockup latch). Hold
(``hold_fast``) is taken at the fast corner and setup (``setup_slow``) at the
slow one, and either is ``null`` where the timer has no check. The hop from
each chain's scan-in port to its first cell follows, with the port's name as
``from``. The hop from each chain's last cell to its scan-out port follows
too, with the port's name as ``to``.
``own_names``
is present then and in the snapshot of ``stitch --previous``, and lists the
nets and instances of the database whose names begin with ``ks_``, so that new
names never clash with those of an earlier pass. The snapshot of ``stitch
--previous`` also holds ``named_cells`` (see Incremental stitch).

``port_buffers`` is present only in the snapshot of a reorder pass as well. It
lists the buffers (cells of kind ``buffer`` in the scan library) that are met
when each port is followed forward from an input port or back from an output
port. Each buffer has its input and output as pin and net, and its ``fanout``,
which is the number of pins and ports that its output drives, and its location
as ``x`` and ``y`` in database units (optional). The walk stops after a cell
that is no buffer or whose fanout is not one. A reorder snapshot without
``port_buffers`` comes from an older Tcl layer. The planner reads it, but stops
with an input error where it would give a new first or last register to a port
that does not meet that chain's end cell directly.

With propagated clocks, the arrival of a falling edge counts the half period,
so only the arrivals of one edge can be compared with each other.

Change list
-----------

The change list is a Tcl file of the layer's own procedures, one edit a line.
Its first line is ``# kupang-scan change list 1``. The Tcl layer sources it
twice: first with every procedure checking its precondition only, then
applying. If any precondition fails, nothing is changed.

=================================================  ===========================================
Procedure                                          Precondition, then edit
=================================================  ===========================================
``ks::begin DESIGN PASS``                          the block is named DESIGN
``ks::swap INST OLD NEW``                          INST has master OLD; it is replaced in place
                                                   by NEW with the same name, location and
                                                   orientation, and its nets kept pin by name
``ks::add_inst INST MASTER X Y ORIENT``            no instance INST; creates it, placed
``ks::remove_inst INST MASTER``                    INST has master MASTER and no pin connected
``ks::add_net NET``                                no net NET; creates it
``ks::remove_net NET``                             NET has no pins and no port
``ks::connect INST PIN NET``                       PIN is unconnected and NET exists
``ks::disconnect INST PIN NET``                    PIN is on NET; disconnects it
``ks::connect_port PORT NET``                      PORT is on no net; puts it on NET
``ks::disconnect_port PORT NET``                   PORT is on NET
``ks::legalized``                                  marks the end of the logical edits
``ks::place INST X Y ORIENT``                      INST exists; records a legalized position
``ks::end COUNT``                                  COUNT edit lines were seen
=================================================  ===========================================

The planner writes every line up to ``ks::legalized``. The Tcl layer then
legalizes, appends a ``ks::place`` line for every instance that the placer
moved (neighbours included), and ``ks::end``. A replay applies the file with
no placer and gives the same database. It reads the database with the Liberty
of both corners as every pass does, so ``replay`` needs ``--lib-fast`` and
``--lib-slow``, and LEF only with ``--def``.

Before it writes any edit, the planner checks that the rows can take the
wider scan twins and the new cells. Each row segment between macros must hold
its own demand, or borrow free sites from segments within three rows and 500
sites to either side, which is the legalizer's default reach, nearest first.
Where it cannot, the pass stops with exit status 3 and names the segment.

``COUNT`` is the number of edit lines in the file. Every line from ``ks::swap``
to ``ks::place`` in the table counts once, ``ks::place`` lines included, while
``ks::begin``, ``ks::legalized`` and ``ks::end`` do not count. A list whose
count differs is rejected before any edit.

Every name is written as one braced Tcl word (``{u_core.cnt_q_reg[3]}``),
so the file sources as Tcl although names contain brackets.

New nets are named ``ks_<chain>_<n>``, lockup latches ``ks_lockup_<chain>_<n>``,
scan-out buffers ``ks_scanout_<chain>_<n>`` and delay cells
``ks_delay_<chain>_<n>``, with ``<chain>`` the chain's index.

Chain file
----------

The chain file is JSON (``kupang-chains 1``) and is what pattern generation
reads.

.. code-block:: json

   {"format": "kupang-chains 1", "design": "link_top",
    "shift": {"scan_enable": "scan_en", "controls": {"scan_en": 1, "test_mode": 1},
              "clocks": ["clk_core", "clk_tx", "clk_rx"], "period_ns": 10.0},
    "chains": [
      {"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
       "length": 3, "out_parity": 1,
       "cells": [
         {"inst": "u_rx.s_reg[0]", "master": "SDFLx1_ASAP7_75t_R", "kind": "flop",
          "si": "SI", "so": "QN", "clock": "clk_rx", "edge": "fall", "parity": 1},
         {"inst": "ks_lockup_0_0", "master": "DLLx1_ASAP7_75t_R", "kind": "lockup",
          "si": "D", "so": "Q", "clock": "clk_rx", "edge": "rise", "parity": 1},
         {"inst": "u_core.a_reg", "master": "SDFHx1_ASAP7_75t_R", "kind": "flop",
          "si": "SI", "so": "QN", "clock": "clk_core", "edge": "rise", "parity": 0}]}]}

``cells`` runs from scan-in to scan-out. ``parity`` is the inversion parity
from the scan-in port to the cell's ``so`` pin: 0 where the cell shows the bit
that entered at scan-in, 1 where it shows its complement. ``out_parity`` is the
same at the scan-out port. ``length`` counts flops only. A lockup latch's
``clock`` and ``edge`` are those of the register that launches into it. The
clocks are pulsed together, with the rising edge at the start of each period.

SCANDEF
-------

The SCANDEF is the DEF ``SCANCHAINS`` section, exact for the netlist written
beside it. Each chain is one ``ORDERED`` list in traced order, lockup latches
included with ``BITS 0``, and its own partition, so reading the file back
gives the chain's exact order. Names are written as the database gives them,
without escape characters. Delay cells and the flow's buffers on a hop are not
chain elements and are listed neither here nor in the chain file, because a
trace passes through them.

.. code-block:: text

   VERSION 5.8 ;
   DIVIDERCHAR "/" ;
   BUSBITCHARS "[]" ;
   DESIGN link_top ;
   SCANCHAINS 1 ;
   - chain0
     + PARTITION chain0
     + START PIN scan_in[0]
     + ORDERED
       u_rx.s_reg[0] ( IN SI ) ( OUT QN ) ( BITS 1 )
       ks_lockup_0_0 ( IN D ) ( OUT Q ) ( BITS 0 )
       u_core.a_reg ( IN SI ) ( OUT QN ) ( BITS 1 )
     + STOP PIN scan_out[0] ;
   END SCANCHAINS
   END DESIGN

Report
------

The report is JSON (``kupang-report 1``), with a text rendering beside it.

.. code-block:: json

   {"format": "kupang-report 1", "design": "link_top", "pass": "stitch",
    "left_off": [{"inst": "u_rst.sync_reg[0]", "master": "DFFASRHQNx1_ASAP7_75t_R",
                  "reason": "no_scan_twin", "detail": ""}],
    "lockups": [{"inst": "ks_lockup_0_0", "chain": "chain0",
                 "from": "u_rx.s_reg[7]", "to": "u_core.a_reg",
                 "crossing": "clk_rx fall to clk_core rise"}],
    "open_hold": [{"from": "...", "to": "...", "slack_ns": -0.012,
                   "reason": "capture register is dont-touch"}],
    "figures": {"registers": 9120, "scannable": 9000, "chains": 8,
                "lengths": [1125, 1125], "lockups": 14, "swapped": 9000,
                "gates_given_test_enable": 40, "scan_out_buffers": 8,
                "scan_wire_estimate_um": 41000.0, "runtime_s": 212.0}}

``open_hold`` lists every hop that the pass leaves below ``[margins]
hold_ns``, with its slack in nanoseconds and one of these reasons.

==================================================  ==================================
Reason                                              Meaning
==================================================  ==================================
``scan net NET is dont-touch``                      the hop can be neither rewired nor
                                                    given delay cells
``INST is dont-touch``                              the same, for a chain cell
``its delay cells come from an earlier reorder``    the hop is kept as it stands
``its input net NET is driven by INST, ...``        the hop runs through a buffer that
                                                    the pass did not add, and is kept
``the skew needs N ps, more than two ...``          the skew is beyond two delay cells,
                                                    and no lockup latch can go there
                                                    (next to a latch or inside a
                                                    synchronizer)
``the port hop needs N ps, more than two ...``      the same, at a scan-in port
``the first register changed from the ...``         the new first register captures on
                                                    the other edge, so the port hop is
                                                    not predicted
``N delay cells would break shift setup ...``       the slow corner's setup slack is
                                                    less than the cells' delay
``not timed in the shift view``                     the timer has no hold check there
``not timed in the shift view after the edits``     the retimed database has no hold
                                                    check there
``lockup latch INST has nets that the flow ...``    the latch's nets carry buffers that
                                                    the pass did not add, so the hop
                                                    is kept
``no room for a delay cell near INST ...``          no free site within 10 um of the
                                                    capturing register
``left to the flow's hold repair, ...``             a hop between registers of one
                                                    clock, with ``--flow-hold-repair``
``below the margin after legalization, ...``        the retimed slack misses, though
                                                    the prediction did not
``the last cell changed from ... on another edge``  the new last register launches on
                                                    the other edge, so the scan-out
                                                    hop is not predicted
``port P is on a net of its own name, ...``         the scan-out port has no buffers
                                                    and its net carries its name, so
                                                    no delay cell can go before it
==================================================  ==================================

A ``reorder`` report replaces ``swapped`` and ``gates_given_test_enable`` with
the figures below. The retimed ones are added once legalization is done.

==========================================  ==================================================
Figure                                      Meaning
==========================================  ==================================================
``hops``                                    hops between two chain cells after the pass
``port_hops``                               hops from a scan-in port to a first cell
``shift_hold_worst_before_ns``,             worst fast-corner hold slack, and the hops below
``hops_below_margin_before``                ``hold_ns``, as timed before any edit
``shift_hold_worst_predicted_ns``,          the same as the planner predicts them
``hops_below_margin_predicted``
``shift_hold_worst_after_ns``,              the same as retimed on the edited database
``hops_below_margin_after``
``shift_setup_worst_after_ns``              worst slow-corner setup slack, retimed
``registers_moved``                         registers that a move or swap placed anew
``hops_without_room``                       hops listed for want of a free site
``hops_left_to_flow``                       hops left to the flow's hold repair
``hops_not_left_to_flow``                   hops that the flow view rejected and the pass
                                            repaired as without the option
``scan_out_hops``                           timed hops into a scan-out port
``hold_margin_ns``                          the margin that the pass repairs to
``misses_before_reorder_predicted``,        predicted hops below the margin before and
``misses_after_reorder_predicted``          after the moves
``hops_retimed``, ``hops_untimed_after``,   hops retimed on the edited database, those
``retimed_with``                            without a hold check, and the parasitics used
``delay_cells``, ``lockups_added``,         the repairs, and the lockup latches that the new
``lockups_removed``, ``lockups_for_skew``   order no longer needs
``scan_wire_estimate_before_um``            scan wire of the stitch's order, by the distance
                                            rule
``hold_model``                              the fit that predicts unmeasured hops
==========================================  ==================================================

Modes
-----

================  ============================  ====================================
Mode              Case analysis                 Clocks
================  ============================  ====================================
func              scan enable 0, test mode 0    functional periods, asynchronous
                                                groups with bounded crossings
shift             1 at every scan cell's        every clock port at the shift period
                  ``SE`` pin, test mode 1,      with one waveform
                  clock gates' enables free
================  ============================  ====================================

The shift period is 10 ns (a 100 MHz tester shift clock), written as 10000
in the SDC because ASAP7's Liberty works in picoseconds. Falling-to-rising
hops then have 5 ns, which exceeds any shift path on the blocks by far, so
shift setup is met by construction and shift hold is the figure that matters.
The shift SDC removes the hold check at the D pins of scan registers and
replaces their setup check by a bound of one shift period, because the scan
enable deselects D in shift mode and ASAP7's scan cells carry D arcs with no
condition. The bound keeps every crossing into D bounded, as sign-off asks.
The removed hold check is a false path inside one clock, and its proof is the
unit test that evaluates every scan cell's next state from the installed
Liberty and finds it independent of D while SE is high. No exception in that
file reaches an SI pin, a lockup latch or a scan port.

``verify`` reads the shift SDC and checks every path exception. One whose
``-to``, ``-rise_to`` or ``-fall_to`` objects name no scan input, lockup
latch, scan cell, scan port or clock is left alone, whatever its ``-from`` and
``-through`` name, because every path that it covers ends on one of its
``-to`` objects and no scan hop ends there. Its ``-from`` may then name a
clock (the crossings into an SRAM from other domains, for example). Every
other exception is a fault for each such object that any of its options
names. An option that matches nothing is a parse fault, so a mistyped name
fails the check.

Shift timing check
~~~~~~~~~~~~~~~~~~

``verify --timing`` times the shift mode as sign-off reads it. It loads the
database with the fast and slow Liberty and derates cells and nets by 5% early
and late. It then reads the shift SDC as written, so that the SDC's own
derates win, and propagates every clock. It applies no case analysis of its
own. A shift SDC
that holds scan enable at its port therefore shows up as missing checks behind
every clock gate, because an ``ICGx1`` whose test enable is held at 1 passes
no rising edge. Parasitics come from ``--spef-fast`` and ``--spef-slow``.
Without them they are estimated with the platform's wire RC, from the global
routing guides where the database is routed and carries them, and from
placement otherwise.

The check times every pin that the chain file names (each ``SI`` pin and each
lockup latch's ``D`` pin), every scan-out port, and the ``D`` pin of every scan
register in the database. It then lists every hold endpoint whose slack is
negative at the fast corner. A hop fails below 0 ns, without the
``[margins] hold_ns`` of the reorder pass, since the check judges the design as
it stands. These faults are reported, each with its chain and position where
it has one.

=======================  ====================================================
Fault                    Raised when
=======================  ====================================================
``shift_check_missing``  an ``SI`` or lockup ``D`` pin lacks a hold check at
                         the fast corner or a setup check at the slow corner
                         (the fault names the clock gate in front of its
                         register)
``shift_hold``           a hop into an ``SI`` pin, a lockup ``D`` pin or a
                         scan-out port has negative hold slack at the fast
                         corner
``shift_setup``          the same for setup at the slow corner
``data_pin_timed``       a scan register's ``D`` pin has a hold check
``shift_pin_missing``    the timer finds no pin that the chain file names
``hold_unaccounted``     a failing hold endpoint is on no instance of the
                         netlist
``shift_timing``         the timer stopped or its result could not be read
=======================  ====================================================

Before the clock tree, the clocks reach the registers as unbuffered nets, and
their hold figures do not predict the design after clock-tree synthesis. The
check therefore follows the clock pin of every chain cell back to its port
through buffers, inverters and clock gates. Where no buffer or inverter lies on
any of these paths, the text report's timing section begins with a line that
says there is no clock tree. The report's ``shift_timing`` section holds
``clock_tree`` in either case, with ``found``, the number of ``buffers`` and
inverters met, ``clocks`` (each clock's ``chain_cells`` and those
``behind_buffers``) and ``note``, the line printed or ``null``. The faults and
the exit status do not change.

Every other failing hold endpoint is a functional one that the shift SDC
leaves timed. It is listed with its kind (register data, latch data, clock
gate enable, asynchronous register input, output port or a macro pin) and its
slack, and is no fault. A scan-out port without a check is listed too. The
report's ``shift_timing`` section holds these lists and the figures below,
which also go into ``figures``.

=============================  ============================================
Figure                         Meaning
=============================  ============================================
``shift_hold_worst_fast_ns``   worst hold slack over the scan hops at the
                               fast corner
``shift_setup_worst_slow_ns``  worst setup slack over the scan hops at the
                               slow corner
``hold_violation_count``       scan hops with negative hold slack
=============================  ============================================

Reorder pass
------------

``reorder`` runs on the database after clock-tree synthesis and before the
flow's timing repair. You give it the same inputs as ``stitch`` and the chain
file that the stitch wrote (``--chains F``). Every chain cell must still be in
the database with a scan or latch master.

Shift view
~~~~~~~~~~

The pass reads the shift SDC with ``clock_tree_built`` set to 1, as a flow
does once the tree exists. It reads the fast and slow Liberty, propagates
every clock and derates cells and nets by 5% early and late. Parasitics come
from ``--spef-fast`` and ``--spef-slow``. Without them they are estimated from
placement with the platform's wire RC (``setRC.tcl`` under
``$FLOW_HOME/platforms/asap7``), and the pass stops with an input error if
``FLOW_HOME`` is not set. ``--wire-rc F`` names a Tcl file that is sourced in
place of the platform's, after the design is read and before the first timing,
as ``wire_rc`` does in a flow's session. It must set the RC of signal and clock
wires at both corners, as ``flow/wire_rc.tcl`` does by sourcing the platform's
file before it moves the clock wires to M5. A file that fails when sourced, or
that leaves either kind of wire without resistance or capacitance, stops the
pass with status 2. ``--wire-rc`` with both SPEF files, or a file that does not
exist, is an input error. The flow view and ``--check-left`` estimate with the
same file, and the report's ``retimed_with`` names it.

The view applies the shift values exactly as the shift-clock routine does, so
a register behind a clock gate keeps its clock arrival.

The timer then gives every hop of the chain file its worst hold slack at the
fast corner and setup slack at the slow corner, at the capturing pin, in one
pass over the timing graph. The hop from each chain's scan-in port to its
first cell is timed too, with the port's name as ``from``. These go into the
snapshot as ``hops``.

Hold model
~~~~~~~~~~

A hop that the timer has not seen is predicted from the registers' clock
arrivals at the fast corner and the hop's wire length by the distance rule.
The data term is fitted on the measured hops between two registers of one
edge, as hold slack plus skew (capture arrival less launch arrival) against
length. The fit shares one slope between two groups with their own
intercepts. One group holds the pairs on the same clock leaf net, where the
derates cancel, and the other holds the rest. An unmeasured hop is predicted
two residual spreads of its group below the fit, because the planner picks
the hops that the fit favours. A hop into a new lockup latch has no skew, and
a hop out of a lockup latch, like a falling-to-rising hop, has half a period
more.

Moves
~~~~~

The cost of a hop is its wire length plus a penalty where it is predicted
below ``[margins] hold_ns``. The penalty is 2 um of wire for each delay cell
that the miss would need, about what one cost in routed scan wire on the
full-size link block, or 40 um where it would need a lockup latch. With
``--flow-hold-repair``, a miss between two registers of one clock costs
1.1 um a cell instead, the detour of the flow's own hold buffers there. A
register may move inside its own domain run of its chain, or swap with a
register of the same domain in another chain, so every length is kept. Only
moves that lower the total cost are taken, starting from the hops that are
predicted to miss. Registers of the pre-ordered segment and of synchronizer
runs keep their places, no register goes between two of them, and a chain
never ends inside a synchronizer run. A hop on a dont-touch net, into or out
of a dont-touch cell, or through cells that the pass did not add (the delay
cells of an earlier reorder, or buffers of a timing repair) keeps both its
registers in place. A hop that the pass keeps also keeps its nets, so buffers
that a flow put at a scan port stay on the path.

A scan port keeps its buffers when the pass gives its chain a new first or
last register. The port's buffers are the run of buffers (cells whose
Liberty function is their one input), each with a fanout of one, that the
flow put between the port and the chain's first or last cell, as the
snapshot's ``port_buffers`` list them. A new first register is fed from
the output of that run, and a new last register drives the input of the run,
so the port never meets the register directly. Where the port has no such run,
the register is joined to the port's own net.

A scan-out port whose net carries the port's own name (as in a netlist read
from Verilog) keeps that net, because a written netlist would join a net of
that name to the port again. The old and the new last register then exchange
their output nets, and every functional load stays with its register.

The hop from a scan-in port counts like any other. The port launches at
the clock arrival that the shift SDC gives it, so a first register whose clock
arrives late misses hold there, and the flow's repair never sees that hop when
its own SDC does not time the scan ports against the register's clock. A new
first register is predicted from the old one's measured slack, moved by the
difference in their clock arrivals at the fast corner and by the model's slope
for the change in wire from the port's last buffer (or the port), two residual
spreads of the other-net group short. Where the two registers capture on
different edges, nothing is predicted and the hop is listed in ``open_hold``.
A port hop that two delay cells cannot repair costs 200 um, because no lockup
latch can follow a port.

Lockup latches follow the new order by the chain rules. A latch whose
launching register is unchanged is kept, and the others are removed and
placed anew beside their launching register.

Repairs
~~~~~~~

What is still predicted to miss is repaired in this order:

1. A lockup latch clocked by the launching register, where the skew exceeds
   what two delay cells give. It sits at a hop that the chain rules would let
   run direct, and adds no shift cycle.
2. One or two delay cells from the configuration's list on the branch to the
   capturing pin alone, placed beside the capturing register. The pass takes
   the least delay that covers the shortfall, counting each cell at 90% of its
   table delay with the early derate, because cells in place came out 10% to
   25% short of the table on the development block. The fastest cell comes
   first, so the functional net sees only its input pin. No delay cell is
   added where the slow corner's setup slack is less than the cells' delay
   with the late derate.
3. Anything left is listed in ``open_hold`` with its reason.

With ``--flow-hold-repair``, step 2 is skipped for a hop between two
registers of one clock, which is listed as ``left to the flow's hold repair``.
A hop that the pass must keep as it stands (a dont-touch net or cell, or cells
that it did not add) keeps that reason instead, and a skew beyond two delay
cells still gets its lockup latch.
Use it where a hold repair follows the pass in the same flow step and its SDC
leaves the scan enable free, so that it times the scan paths within each
clock. That repair places its buffer between the two pins and lets the
legalizer shift the neighbours, whereas the pass holds every other cell and
takes a free site. On the full-size link block the pass's cells sat 2.2 um
from each register on average and cost 3.4 um of routed detour per hop,
against 1.1 um for the flow's own hold buffers. Port hops, hops between
clocks and skew lockups stay with the pass, because the flow's SDC does not
time them. ``verify --timing`` and sign-off then judge every hop after routing.

A scan-in port's hop gets its delay cells in the same way, beside the first
register and fed from the port's last buffer, or is listed. It is repaired to
four times ``hold_ns``, because no repair after the pass sees it and the shift
SDC times the port from each clock's mean arrival, which moves after routing.
On the full-size drop a scan-in hop repaired to twice ``hold_ns`` routed at
-1.3 ps, and one repaired to ``hold_ns`` alone routed 11 ps short of it. Where
two delay cells cannot reach four times ``hold_ns`` but do reach ``hold_ns``,
the hop gets the two cells of most delay. A hop that they cannot bring to
``hold_ns`` is listed, and the search charges it as an open port hop.

The hop from the last register into a scan-out port is timed against the
shift SDC's output delays and repaired in the same way, to four times
``hold_ns`` or as far as two delay cells reach.
A new last register is predicted from the old one's measured slack, moved by
the difference in their clock arrivals at the fast corner (a later launch
gains slack) and by the model's slope for the change in wire to the port, two
residual spreads short. The delay cells go beside the last register, fed from
its output, and drive the first of the port's buffers, or the port itself where
it has none. A scan-out port without buffers whose net carries the port's own
name keeps that net, so its hop is listed instead. A hop into a scan-out port
that the shift SDC does not time is neither predicted nor listed.

Every new cell is placed in a free gap of the snapshot's rows, site by site,
and the sites that it takes are no longer free for the cells placed after it.
A delay cell goes at a free spot within 10 um of its capturing register by
Manhattan distance, in its own row or in another row. Of those spots it takes
the one that adds the least wire on the way from the launching register, and
the nearest one among equals. The functional net then reaches no further than
it did without the cell. Where the least delay has no room, the next choice that covers the shortfall
is tried. Where no choice fits, the hop is listed in ``open_hold`` as ``no
room for a delay cell near INST within 10 um`` (INST being the capturing
register), and the flow's hold repair that follows the pass can fix it. The
report's ``hops_without_room`` figure counts these hops. A lockup latch that
the chain rules need may go up to 20 um away, and the plan stops with exit
status 3 only if even that has no room. A row segment that is short of room
therefore costs the reorder single hops, whereas the stitch stops on it
before any edit.

The Tcl layer applies the edits and legalizes with every other instance held
in place. If that fails, it legalizes again with the neighbours free to move,
and the change list records every instance that moved. It then retimes the new
chains on the edited database, adds the retimed figures to the report, and
lists in ``open_hold`` any hop that the retiming finds below the margin.

Hops left to the flow
~~~~~~~~~~~~~~~~~~~~~

A hop is left to the flow only where the flow times it as the shift mode does.
After the edits, the pass times every left hop again in the flow view, which
is the database it has just written, loaded in a second OpenROAD with the flow's
SDC read as written (``clock_tree_built`` set to 1, no case analysis and no
derate of the pass's own) and the pass's parasitics. The hop must have a hold
check at the capturing ``SI`` pin on a path that starts at the launching
register, at the fast corner, and its slack there must not exceed the retimed
shift slack by more than 1 ps. Its repair in the flow then stops at most 1 ps
short of the margin in the shift mode, which the 4 ps that the margin keeps
beyond routing can take (see Routing margin).

A rejected hop is repaired by the pass as without the option. The pass plans
again with the rejected hops named (``plan reorder --flow-view F``, JSON
``kupang-flow-view 1``), and the search still charges them as the flow's, so
the plan keeps the order on which they were checked. The new left hops are
checked again, and a pass whose third plan still has a rejected hop stops with
status 1. The report then holds ``flow_view`` (the SDC, the number of plans,
the hops checked in the last and the tolerance) and ``not_left_to_flow``, which
lists each rejected hop with its shift and flow slack and one of these reasons.

======================================================  ================================
Reason                                                  Meaning
======================================================  ================================
``the flow view has no hold check at PIN from INST``    no hold path from the launching
                                                        register reaches the pin, for
                                                        example behind an exception or
                                                        an asynchronous clock group
``the flow view gives N ps of hold slack, ...``         the flow sees more slack than
                                                        the shift mode, beyond 1 ps
``the flow view did not time the hop``                  the hop was not in the list
                                                        that the flow view timed
======================================================  ================================

In a file run you give the flow's SDC with ``--sdc-flow``, and
``--flow-hold-repair`` without it is an input error. In a flow's session the
pass writes the constraints that the session has loaded (``write_sdc``) to
``work/flow.sdc`` and checks the hops in them.

After the flow's hold repair, ``reorder --check-left --report F`` (or
``ks::check_left_in_session`` in the session) times every hop that the report
left to the flow in the shift view on the repaired database. It writes
``DESIGN.check_left.json`` (``kupang-check-left 1``) and ``.txt`` and exits
with status 1 where a left hop has negative hold slack, is no longer a hop of
the chain file or has no hold check. A hop that meets hold but falls short of
``hold_ns`` is listed apart and counted in ``hops_below_margin``, and it does
not fail the check, because the flow's own repair stops short of its margin at
some endpoints too, and the bar is zero hold slack at sign-off. ``flow/reorder_post_repair.tcl`` runs it in
the session and stops the stage on a failure. It is meant to be sourced once
the flow has repaired hold and legalized, at the end of the post-CTS hook.

With a previous SCANDEF
~~~~~~~~~~~~~~~~~~~~~~~

After ``stitch --previous``, you give ``reorder`` the same SCANDEF with
``--previous F``. It is read and checked as the stitch reads it (see
Matching), where a member counts as missing when it is on no chain of the
chain file. The check for cells of an earlier pass is left out, because the
design holds the stitch's own.

A swap between two chains is then not taken where it would move a register of
the SCANDEF off the chain that the SCANDEF gives it, which is the chain of the
same scan-in port. Moves inside a register's domain run of its own chain are
taken as before, and a register that the stitch had already moved to another
chain may still be swapped. Without the option the search does not know the
previous chains, so a register that the stitch kept can leave its chain
unreported.

The report then holds a ``previous`` section with the final chains against the
SCANDEF, in the form of the stitch's (see Incremental stitch) without the
orders and their wire. Each chain's line gives ``length``, ``kept``, ``new``,
``changed``, ``changed_chain`` and ``changed_position``, and a member that is on
no chain is listed under ``dropped`` with the reason ``not on a chain``. The
figures ``previous_registers``, ``registers_kept``, ``registers_new``,
``registers_dropped``, ``registers_changed``, ``registers_changed_chain`` and
``registers_changed_position`` have the stitch's meanings, and a change of
position is judged as there.

In a flow's session
~~~~~~~~~~~~~~~~~~~

``ks::reorder_in_session`` takes the pass's inputs as a Tcl list of names and
values (``out``, ``config``, ``sdc_shift``, ``chains``, ``lef``, ``lib_fast``
and ``lib_slow``, and ``previous`` and ``wire_rc`` where you give them). It
writes a copy of the open database, runs the pass on the copy in a second
OpenROAD, and then replays the change list in the session under an odb ECO
journal, undoing every edit on an error. The session's database then equals the pass's own, and the flow's
constraints are left as they were. The results go to ``out`` and the pass's
files to ``out/work``.

Routing margin
~~~~~~~~~~~~~~

``[margins] hold_ns`` is what routing can take off a hold slack that the pass
estimates from placement. It was measured with
``tests/reorder_dev/measure_margin.py`` on both routed branches of the reduced
link controller (``6_final.odb`` with its ``6_final.spef``), by timing all 328
SI pins at the fast corner first with placement estimates and then with the
extracted parasitics. The baseline branch was stitched by OpenROAD's own DFT,
and the candidate branch by ``stitch`` with no reorder.

===================  =======================  =======================
Estimated less       Baseline branch (ps)     Candidate branch (ps)
routed hold slack
===================  =======================  =======================
50th percentile      0.5                      0.5
95th percentile      2.7                      3.8
99th percentile      6.1                      5.5
largest              12.6                     7.5
===================  =======================  =======================

The default of 10 ps covers the 99th percentile of both with 4 ps left for the
moves of the pass's own legalization. The few hops beyond it are left to the
flow's hold repair that follows the pass.

Incremental stitch
------------------

``stitch --previous F`` stitches a block that the stock flow has synthesized
and placed anew after a netlist drop, and keeps the chains of the SCANDEF of
the last run on the old block (the reorder's final SCANDEF) as far as the
placement allows. The design must be unstitched, as for a plain ``stitch``.
Because the drop is placed anew, the old chains no longer follow the
placement. Keeping them costs scan wire, and changing them moves registers
that the test team already knows, so the pass keeps each chain's order, and
each register on its chain, only while the cost stays within a margin.

Every comparison in this section uses the stitch's own cost, which is the
distance rule plus 10 um for each hop between clock nets (see Islands and
distance). The report gives wire by the distance rule alone.

Matching
~~~~~~~~

Members are matched to the new design by instance name. A ``BITS 1`` member is
kept when it is a scannable register of the new design. A member that is no
instance of the new design, or a register that is now left off (excluded,
dont-touch or without a scan twin, for example), is dropped and listed with
its reason. A renamed register is not matched to its old name, so it counts as
one member dropped and one new register. ``BITS 0`` members are the old lockup
latches, which the new design does not hold. A scannable register that the
SCANDEF does not name is a new register.

Any of these is an input error, raised before any edit, so the design is left
untouched:

- the SCANDEF cannot be read, or has a ``FLOATING`` group;
- its ``DESIGN`` differs from the design's top;
- it holds a different number of chains from the configuration's ``chains``;
- a chain does not start at one of the configuration's ``scan_in`` ports and
  stop at the ``scan_out`` port of the same index, or two chains use one port;
- a member is named twice, or a ``BITS 1`` member is an instance of the new
  design that is not a flop;
- no ``BITS 1`` member is found, or more than half of them are missing (the
  file most likely belongs to another block);
- the design already holds cells that an earlier pass added (names beginning
  with ``ks_lockup_``, ``ks_scanout_`` or ``ks_delay_``).

The snapshot lists sequential instances alone, so for this pass the Tcl layer
adds ``own_names``, as for a reorder pass, and ``named_cells``, which maps
every other instance whose name is a word of the SCANDEF to its master. The
planner also counts as cells of the design the instances that the listed nets
name, except on clock nets.

Placement of registers
~~~~~~~~~~~~~~~~~~~~~~

Every kept register stays on the chain of its scan-in port. Its chain's
registers keep their old order within each domain segment, and the segments
follow the falling-before-rising rule. A register whose domain changed goes to
its new domain's segment of the same chain. A synchronizer run stays one whole
unit on the chain that held its first kept member. Dont-touch and excluded
registers stay off the chains as the configuration says.

The pre-ordered segment stays one whole unit in the configuration's order,
whatever the domains of its members, on the chain that held its first kept
member. It takes its place among the domain segments by the domain of its
first register. Lockup latches inside it follow the chain rules, so a rising
member followed by a falling one gets a DLLx1 between them. The
falling-before-rising rule orders only the registers outside it.

Each new register (or a new synchronizer run, or a new segment) goes into the
segment of its own domain, at the point of any chain where it adds the least
cost. A new register with a register of another clock net beside it then
moves next to a register of its own clock net, together with the new
registers of that net next to it, wherever that lowers the cost. New registers
behind a new clock gate thus join each other instead of each sitting between
two kept registers with a hop between clock nets on either side. Each chain
takes at most four such moves for each new register on it, plus ten, so that a
cost that keeps reporting a gain cannot hold the pass. A domain that
no chain holds yet gets a new segment in the shortest chain.

Lengths are then rebalanced to L or L+1, with the L+1 chains being those
that are longest already. Registers move across chain boundaries within one
domain, from a chain that is too long to one that is too short, along the
fewest chains that share a domain. New registers move before kept ones. Where
no such path exists (for example a chain that holds only receive registers
while every new register is a core register), the short chain is given a new
domain segment, placed by the falling-before-rising rule and with the lockup
latches that the chain rules require.

Order of each chain
~~~~~~~~~~~~~~~~~~~

For each chain the pass then compares two orders of the same registers:

- the kept order, which is the old order with the new registers inserted;
- a fresh order, made as the stitch orders a chain inside its domain segments.

The chain keeps the kept order while its cost is at most
``--keep-order-margin P`` percent above the fresh order's, and takes the fresh
order otherwise. Either order ends on a register outside a synchronizer run, as
the chain rules require. Lockup latches then follow the chosen order by the
chain rules, so an old latch whose hop is gone is not placed again. Delay
cells are not listed in a SCANDEF and a design placed anew holds none, so the
reorder pass that follows repairs shift hold afresh.

Comparison with a plain stitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kept chains hold the old split of registers into chains, which a drop that
is placed anew can make far costlier than a plain stitch, even where every
chain passes its own margin. The pass therefore also stitches the new design
as a plain ``stitch`` would and compares the two totals. The kept chains stand
while their total cost is at most P percent above the plain stitch's.

Otherwise registers are exchanged toward the plain stitch. A candidate is a
register outside the segment and the synchronizer runs whose chain in the
plain stitch is another chain of the same domain. Its gain is its cost to the
two nearest registers of its domain on its own chain, less the same on the
other chain. Candidates that go in opposite directions between two chains are
paired in order of gain, so every length is kept, and a pair with a positive
sum is taken, largest first, until the gains cover the excess over the
margin. The exchanged registers are inserted at their cheapest point, and the
chains they touched are ordered again as above, the fresh order starting from
the chain's last fresh order. This repeats on the excess that remains, with
the gains of each round made to cover 1, 2, 4 and so on times that excess, for
at most eight rounds, and stops early after a round that does not lower the
total. The kept chains of the round with the lowest total are the ones
compared and reported. If that total is still above the margin, the pass
takes the plain stitch. The report says which was taken, and every kept
register that changed chain or position counts as changed.

A plain stitch matches its chains to the scan ports by distance alone, so
after a drop placed anew a chain that holds most of an old chain's registers
can land on another port, and all of them then count as changed chain. Where
the pass takes the plain stitch, it therefore matches the plain chains to the
ports again. The overlap of a plain chain and a port is the number of kept
registers on that chain whose old chain started at that port's ``scan_in``.
The chains go to the ports in the assignment with the largest total overlap.
Among assignments of equal overlap, the one that leaves the most chains on
the plain stitch's own port is taken. Each chain that changed port is then
ordered afresh between its new ports as the stitch orders a chain, and a chain
that kept its port keeps the plain stitch's order. The overlap assignment
stands while its total cost is at most P percent above the plain stitch's own
total, also where it is the plain stitch's own assignment. Otherwise the plain
stitch keeps its own ports. Lengths and the split of registers into chains are
the plain stitch's in either case.

The default margin of 5% is half of the release run's gain in scan wire on the
link controller (19,485.5 um against the baseline's 21,696.1 um, 10.2% less),
where the stitch and the baseline worked on one placement. The margin is
therefore taken against the plain stitch of the drop's own placement. If that
stitch gains as much on the drop's baseline and the kept chains spend the
whole margin, the estimate grows to 1.05 x 0.898 = 94.3% of the baseline's,
still 5.7% below it, provided that routed wire follows the estimate as it did
in that run. The bound holds for the stitch's cost. The wire alone can exceed
it by 10 um for each hop between clock nets that the kept chains save over
the plain stitch, which the report's ``scan_wire_estimate_um`` and
``plain_scan_wire_um`` show.

Report
~~~~~~

The report carries the stitch's figures and these.

=================================  =================================================
Figure                             Meaning
=================================  =================================================
``previous_registers``             ``BITS 1`` members of the previous SCANDEF
``previous_lockups``               ``BITS 0`` members of the previous SCANDEF
``registers_kept``                 members that are on a chain again
``registers_dropped``              members that are gone or now left off
``registers_new``                  scannable registers that the SCANDEF does not name
``registers_renamed``              always 0, because renames are not matched
``registers_changed``              kept registers that changed chain or position
``registers_changed_chain``,       the same, split into those now on another chain
``registers_changed_position``     and those on their own chain out of order
``registers_moved_to_balance``     registers that rebalancing moved to another chain
``registers_exchanged``            registers that the exchanges toward the plain
                                   stitch moved to another chain, in the kept
                                   chains compared, also where the plain stitch
                                   was taken
``domain_segments_added``          domain segments that rebalancing opened
``chains_kept_order``              chains that kept their old order
``chains_reordered``               chains that took the fresh order, or every chain
                                   where the plain stitch was taken
``keep_order_margin_pct``          the margin used
``scan_cost_um``                   the total cost of the chains written
``kept_scan_cost_um``              the total cost of the kept chains compared,
                                   after the exchanges
``plain_scan_cost_um``,            the plain stitch's total cost, and its wire by
``plain_scan_wire_um``             the distance rule
``plain_stitch_taken``             1 where the pass took the plain stitch, else 0
``plain_ports_matched``            1 where the plain stitch was taken and the
                                   overlap assignment of ports stands, else 0
``plain_ports_overlap``,           kept registers on the chain of their old
``plain_ports_own_overlap``        scan-in port with the overlap assignment, and
                                   with the plain stitch's own ports
``plain_ports_cost_um``            the plain stitch's total cost with the
                                   overlap assignment
``lockups_removed``                old lockup latches whose hop (the same launching
                                   and capturing register) has none now
``delay_cells_removed``            always 0, because a new design holds none
=================================  =================================================

The pass works out the overlap assignment and its three figures whenever it
compares the kept chains with the plain stitch, also where the kept chains
stand.

A kept register changed position when it stays on its chain but is outside
the longest sequence of that chain's kept registers, not necessarily adjacent,
that keeps the old relative order. This is the fewest registers that, taken
out and put back elsewhere, turn the old order into the new one, so a new or
dropped register moves no other register.

The report's ``previous`` section holds the SCANDEF's path, the margin, which
chains were taken, one line per chain and the dropped and new registers.

.. code-block:: json

   {"scandef": "link_top.scandef", "keep_order_margin_pct": 5.0,
    "taken": "kept", "kept_scan_cost_um": 20133.0, "plain_scan_cost_um": 19702.6,
    "chains": [{"chain": "chain0", "order": "kept", "length": 681,
                "kept": 676, "new": 5, "changed": 3, "changed_chain": 1,
                "changed_position": 2, "kept_order_um": 1312.4,
                "fresh_order_um": 1270.9, "kept_order_cost_um": 1402.4,
                "fresh_order_cost_um": 1380.9}],
    "dropped": [{"inst": "u_rp.old_reg[2]", "chain": "chain3",
                 "reason": "not in the design"}],
    "new": [{"inst": "u_rp.tag_reg[0]", "chain": "chain0"}]}

``taken`` is ``kept`` or ``plain``. ``order`` is ``kept``, ``reordered`` or
``plain``. ``kept_order_um`` and ``fresh_order_um`` are the two orders' wire
by the distance rule, and the ``_cost_um`` pair their cost. Where the plain
stitch was taken, these four are those of the kept chain on the same ports. A
dropped register's ``reason`` is ``not in the design`` or its left-off reason.
The text report adds a line on the ports of the plain stitch, the table of
chains and the lists of dropped and new registers.

Lockup bench
------------

``kupang-scan lockup-bench`` shows in simulation that the lockup latches of a
chain file drive only scan inputs. It writes a Verilog testbench that holds two
copies of the netlist in functional mode and feeds both the same stimulus. In
one copy the output of every lockup latch is forced away from its own value,
and the state and functional inputs of every register and the output ports of
the two copies must still match. The
bench is compiled and run in Icarus, with the cell models that
``flow/simlib.py`` writes. You run it on a flat routed netlist.

.. code-block:: text

   kupang-scan lockup-bench --netlist 6_final.v --chains link_top.chains.json \
     --lib-fast F ... --model fakeram7_256x32.v \
     --clock clk_core=1.7 --clock clk_tx=2.8 --clock clk_rx=2.7 \
     --reset rst_core_n=0 --reset rst_tx_n=0 --reset rst_rx_n=0 --out DIR

=========================  ==============================================================
Option                     Meaning
=========================  ==============================================================
``--netlist F``            the netlist, or ``--odb F`` to have OpenROAD write it first
``--chains F``             the chain file, whose cells of kind ``lockup`` are forced
``--library F``            the scan library, or Liberty with ``--lib F ...`` or
                           ``--lib-fast F`` (repeatable), which tells flops, latches and
                           clock gates apart
``--out DIR``              the folder for the bench, the log and the result
``--clock PORT=NS``        the functional period of a clock port (repeatable)
``--reset PORT=LEVEL``     a reset port and its asserted level (repeatable)
``--hold PORT=VALUE``      an input port held at 0 or 1 (repeatable)
``--cycles N``             cycles of the slowest clock after the reset (2000)
``--reset-cycles N``       cycles of the slowest clock in reset (8)
``--seed N``               seed of the stimulus (1)
``--show N``               mismatches printed and kept in the result (20)
``--model F``              models of the macros, such as the SRAMs (repeatable)
``--cell-models F``        cell models to use instead of those of ``flow/simlib.py``
``--timeout S``            limit on the simulation in seconds (3600)
``--keep-image``           keeps the compiled image in ``DIR/work``
=========================  ==============================================================

Stimulus
~~~~~~~~

The bench drives every input port in one of four ways.

===============  ==================================================================
Ports            Driven
===============  ==================================================================
clocks           every clock of the chain file's ``shift.clocks`` and every port
                 given with ``--clock``, at the period given there or else at the
                 chain file's shift period. Each clock falls at 50 ps and then
                 toggles every half period, so it first rises half a period later
test controls    every control of the chain file's ``shift.controls``, held at the
                 inverse of its shift value (scan enable and test mode at 0), and
                 every port given with ``--hold``
resets           asserted from time 0, released 25 ps after a grid point once
                 ``--reset-cycles`` periods of the slowest clock have passed, and
                 then held
every other      a new pseudo-random value (Verilog ``$random`` with the seed) 25 ps
input            after each rising edge of the fastest clock
===============  ==================================================================

Clock edges fall on a 50 ps grid, so half periods are rounded to a multiple of
50 ps and a period must be at least 0.2 ns. The stimulus changes 25 ps after a
grid point, and the cell models delay every flop and latch output by 20 ps, so
no data change ever meets a clock edge and both copies see the same order of
events. A clock port that the chain file does not name must be given with
``--clock``, or the bench drives it as a random input. The run lasts ``--reset-cycles`` plus ``--cycles`` periods of the
slowest clock, so every clock runs at least ``--cycles`` cycles after the
reset.

Forcing
~~~~~~~

The ``so`` pin of every lockup latch of the chain file is forced in the second
copy from time 0 to the end. Until half of the cycles after the reset have
passed, the forced value is the inverse of the latch output in the undisturbed
copy, so it differs at every instant. After that, it toggles 25 ps after every
edge of the latch's clock (the chain file's ``clock`` of the latch), whatever
the undisturbed value. The toggle also stands in during the first phase while
the undisturbed output is unknown. The first phase sets every load against the
functional value, and the second still moves a latch whose launching register
stays constant.

The bench checks that the forcing reached the loads. At every pin and output
port on the latch's output net, it counts the samples at which the forced copy
differs from the undisturbed one and the changes between 0 and 1 in the forced
copy. Each load must show at least one of each.

Comparison
~~~~~~~~~~

The bench compares these signals with the four-state ``!==``, so an unknown
value in both copies is a match.

===============  ==================================================================
Kind             Signal
===============  ==================================================================
flop             the output pin of every instance whose master is a flop in the
                 scan library
latch            the output pin of every other latch (the forced latches are left
                 out)
clock gate       the output pin of every clock gate
macro output     every pin of a macro instance that the macro's model declares as
                 an output
register input   every other input pin of a register, clock gate or macro, once for
                 each net, except the ``SI`` pins of scan flops, the ``D`` pins of
                 the forced latches, and nets that are input ports, constants or
                 outputs compared above
output port      every output port, except the chains' scan-out ports
===============  ==================================================================

A forced value that reaches a functional pin therefore shows at a register
input even where no register captures it, for example at the data input of a
FIFO entry that the stimulus never writes.

A sample is taken 3 ps before every grid point at which any clock rises. It is
labelled with the first such clock in the bench's order and with that clock's
cycle, which is the number of its rising edges before the sample. At the end,
the bench counts the compared signals that are unknown in the undisturbed copy.

Every master of the netlist must have a model, either in the cell models or in
a ``--model`` file. A cell model that uses a sequential primitive must be a
flop, a latch or a clock gate in the scan library, so that no register goes
uncompared.

Result
~~~~~~

The run passes when all of these hold:

- the simulation compiled, ran to its summary within ``--timeout`` and exited
  with status 0;
- every line that it printed is one of the bench's own lines or the
  simulator's ``$finish`` line;
- no compared signal differed in any sample;
- every load of every lockup latch saw the forced value differ and toggle.

========  =====================================================================
Status    Meaning
========  =====================================================================
0         pass
1         fail: a mismatch, a load that the forcing did not reach, a compile or
          simulator error, a time-out or a line that was not understood
2         input error: a bad chain file or option, a lockup latch that is not
          in the netlist or drives nothing, a port that is not an input, a
          master without a model or a sequential cell missing from the scan
          library. Nothing is written to ``--out``
4         nothing to check: the chain file lists no lockup latch. The result
          says so and no simulation is run
========  =====================================================================

The command writes these files into ``--out``, named after the design.

========================  ============================================================
File                      Content
========================  ============================================================
``DESIGN.lockup.v``       the testbench, with module ``kupang_lockup_bench``
``DESIGN.lockup.log``     the simulator's output, followed by the summary with signal
                          names
``DESIGN.lockup.json``    the result
``work/compile.log``      the compiler's output
``work/netlist.v``        the netlist that OpenROAD wrote, with ``--odb``
========================  ============================================================

The result is JSON (``kupang-lockup-bench 1``).

.. code-block:: json

   {format: kupang-lockup-bench 1, design: link_top, result: fail,
    reasons: [619633 mismatches in 7275 samples],
    netlist: 6_final.v, chains: link_top.chains.json,
    clocks: [{name: clk_core, period_ns: 1.7, from: option}],
    cycles: 2000, reset_cycles: 8, seed: 1,
    held: {scan_en: 0, test_mode: 0},
    resets: [{port: rst_core_n, asserted: 0}],
    random_inputs: [cfg_valid, cfg_write, rx_ready],
    schedule: {steps: 112449, grid_ns: 0.05, released_ns: 22.475,
                 toggling_ns: 2822.475, end_ns: 5622.497},
    compared: {clock gate: 23, flop: 1062, macro output: 2,
                 output port: 10, register input: 1228, total: 2325},
    lockups: [{inst: ks_lockup_2_0, chain: chain2,
                 master: DLLx1_ASAP7_75t_R, net: ks_2_0, clock: clk_core,
                 loads: [u_rx_port.u_request_sync.stage_q[0]_reg[1]/D,
                           u_rx_port.u_request_sync.stage_q[0]_reg[1]/SI]}],
    loads: [{lockup: ks_lockup_2_0,
               pin: u_rx_port.u_request_sync.stage_q[0]_reg[1]/D,
               differing_samples: 6223, toggles: 3344}],
    samples: 7275, mismatching_samples: 7275, mismatches: 619633,
    unknown_at_end: 163,
    first_mismatches: [{time_ns: 0.897, clock: clk_core, cycle: 0,
                          signal: u_rx_port.u_request_sync.stage_q[0]_reg[1]/D,
                          kind: register input, ref: x, forced: 0}],
    unparsed: [], compile_s: 2.0, simulate_s: 35.1, runtime_s: 37.6}

``result`` is ``pass``, ``fail`` or ``nothing_to_check``, and ``reasons``
lists why a run failed. A load is written as ``INST/PIN`` or ``port BIT``.
``held`` gives the value of every held port. ``released_ns`` is when the
resets are released, ``toggling_ns`` when the forcing starts to toggle, and
``end_ns`` when the run ends. ``mismatches`` counts signals over all samples
and ``mismatching_samples`` the samples with at least one. ``ref`` and
``forced`` are the undisturbed and the forced copy's values in binary, most
significant bit first. ``unparsed`` holds up to 20 lines of simulator output
that were not understood. The counts and times are ``null`` where the
simulation stopped before it gave them. A result of ``nothing_to_check`` holds
only the fields up to ``chains``, and ``lockups`` as an empty list.

Measuring the bars
------------------

=====================  =========================================================
Bar                    Measured by
=====================  =========================================================
chain coverage and     ``kupang-scan verify`` on the routed netlist, and the
integrity              shift bench on the routed netlist in Icarus, with a
                       clock-to-output delay on sequential models
shift timing           sign-off timing in the shift mode, hold at the fast
                       corner and setup at the slow corner
scan routing           ``kupang-scan scan-wire`` on both branches' routed
                       databases
functional mode        sign-off timing in the functional mode, routing, DRC,
                       placement, and the flow's global-route log
equivalence            sign-off equivalence with scan enable and test mode held
                       at 0, against the unstitched synthesized netlist
lockup latches         ``kupang-scan verify`` (latches drive only scan inputs)
                       and ``kupang-scan lockup-bench`` on the routed netlist
=====================  =========================================================

A figure of the functional mode passes where it is no worse than the
baseline's of the same run by more than the spread of the noise band (the
baseline rerun with rotated chains and its own router seeds). Cell area is a
bar on the cost of scan, so it is read as growth: the release flow passes
with at most 1.02 times the baseline's cell area, and a smaller area passes.
The table of a release run also prints the signed difference, so that a
reader who takes the bar both ways can judge it.

Scan wire is traced back from every SI pin, lockup latch and scan-out port
through scan-only cells (delay cells, hold buffers, latches) to the first pin
that also serves functional logic. On a net that also serves functional logic,
only the branches that lead to scan-only sinks count. The clock branch that
reaches a lockup latch serves the scan path alone and counts too, while the
scan-enable net does not. Clock gates get their test enable only where their
output reaches a scannable register, and a dont-touch gate whose test enable
already sits on the scan enable has test control.
