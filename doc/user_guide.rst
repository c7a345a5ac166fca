kupang-scan user guide
======================

kupang-scan puts scan chains into a placed ASAP7 block and revisits them once
the clock tree exists. You run it at two points of a block flow. After
detailed placement, ``stitch`` swaps every scannable register for its scan
twin, gives the clock gates test control, splits the registers into balanced
chains across clocks and edges, orders each chain along the placement,
inserts lockup latches where a chain changes domain, drives each scan-out port
through a buffer of its own beside the chain's last register, and legalizes
the result.
After clock-tree synthesis and before the flow's timing repair, ``reorder``
times every shift hop with propagated clocks, from each scan-in port through
the chain to its scan-out port, moves registers within their domain where
that saves a hold repair, and puts delay cells on the scan-only branch of each
hop that still misses. It can instead leave a hop within one clock to the
flow's own hold repair, once it has checked that the flow times that hop as
the shift mode does.

After a netlist drop, the stock flow synthesizes and places the block anew,
and ``stitch --previous`` stitches it while keeping the chains of the last
SCANDEF as far as the new placement allows, so the test team sees few
changes.

Each pass writes the edited database and netlist, a SCANDEF, a chain file for
pattern generation, a change list that reapplies the edits, and a report that
gives a reason for every register left off a chain and every hold path left
open. A Python planner makes every decision. A Tcl layer inside OpenROAD reads
the design, hands the planner a snapshot, applies its edits as one
transaction and legalizes them. A pass that stops writes nothing to its
output folder and changes none of its inputs.

Four commands judge a stitched block, whatever stitched it. ``verify`` traces
every chain against the SCANDEF and the chain file, ``verify --timing`` times
every scan hop in the shift mode, ``shift-bench`` shifts known patterns
through the netlist in Icarus, and ``scan-wire`` measures the routed wire that
serves the scan path alone.

The kupang-scan specification, in the same folder as this guide, is the
reference for every format and rule. This guide names its sections by title
and does not repeat them.

Getting started
---------------

You need OpenROAD, Yosys and Icarus Verilog on ``PATH``, ORFS with its asap7
platform at ``$FLOW_HOME`` (``/opt/orfs/flow`` on the project's machine), and
Python 3.11 or newer. The tool uses the standard library alone. Some examples
name files under ``$FLOW_HOME``, so set it in your shell. Every example below
runs from the repository root as ``python3 -m kupang_scan COMMAND``. If
you prefer a ``kupang-scan`` command, install the package with
``python3 -m pip install .``.

The examples use the reduced link controller, a test block of about 4,900
cells with two SRAMs and the clocks ``clk_core``, ``clk_tx`` and ``clk_rx``.
Its flow is a set of make targets, and each one builds what the examples
read.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Target
     - Builds
     - Time
   * - ``make link-start-reduced``
     - the placed start database ``build/link-reduced/start/start.odb``
     - 1.5 minutes
   * - ``make candidate-stitch-reduced``
     - the flow's own stitch of the start database, in
       ``build/link-reduced/candidate/stitch/``
     - seconds
   * - ``make reorder-picture-reduced``
     - the branch with the reorder pass up to the clock tree
       (``build/link-reduced/reorder/4_cts.odb``, the pass's files in
       ``build/link-reduced/reorder/reorder/``), and a picture of its chains
     - 1.5 minutes after the start
   * - ``make reorder-routed-reduced``
     - the branch with the reorder pass, through routing, in
       ``build/link-reduced/reorder/``
     - 36 minutes
   * - ``make BLOCK=link_drop link-start-reduced``
     - the start database of the block after a netlist drop,
       ``build/link_drop/link-reduced/start/start.odb``
     - 1.5 minutes

The times of the routed branch are those of the runs made for this guide at
commit ``13023e6`` (4 cores), and the others those of commit ``890dfa4``
(the default cores), each on a machine shared with other runs. Detailed
routing took 31 of the routed branch's 36 minutes. The make variables
``LINK_CORES_reduced`` and ``BRANCH_CORES_reduced`` set the cores of the start
and of a branch (8 and 6 by default). Every stage is keyed on the content of
its inputs, so a target that is up to date returns at once.

Every pass that reads a design takes the kit's LEF and Liberty files. The
script ``flow/candidate_kit.sh`` asks ORFS for the lists of a block
configuration and prints them as options, technology LEF first. The examples
keep them in the shell variable ``kit``.

.. code-block:: bash

   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   echo $kit

For the reduced link controller this gives three LEFs (technology, standard
cells and ``fakeram7_256x32``) and six Liberty files a corner: the five RVT
standard-cell libraries at FF or SS and the SRAM's single view.

Where the passes run in a flow
------------------------------

The link controller's flow is a worked example of both hooks. Its start
database is ORFS's ``3_place.odb``, after detailed placement. Each branch
(``flow/branch.mk``) copies an edited database into its own folder as
``3_3_place_gp.odb`` and runs ORFS from ``3_4_place_resized`` onwards, so
``repair_design``, detailed placement, the tree, timing repair and routing all
see the scan cells.

Stitch after placement
~~~~~~~~~~~~~~~~~~~~~~

``flow/candidate_stitch.sh`` is the stitch step of the branch. It runs
``stitch`` on the start database with the kit of the block configuration, the
shift and functional SDCs and the scan configuration, writes the results into
the branch's ``stitch`` folder and copies ``link_top.odb`` from there into the
branch as ``edit/3_3_place_gp.odb``. ``flow/candidate.mk`` wraps this in
``make candidate-stitch-reduced`` and adds the checks on the routed branch,
which are described under `Judging a result`_. Where the make variable
``CANDIDATE_PREVIOUS_reduced`` (or ``_full``) names a SCANDEF, the step runs
``stitch --previous`` with it. The block file of the netlist drop sets it, as
described under `stitch --previous`_.

Reorder before timing repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder pass runs inside the flow's own OpenROAD session, after the tree
and after whatever the flow does to the clock nets and constraints, and just
before the first timing repair. The link controller's ORFS settings turn off
the repair of ORFS's clock-tree step (``SKIP_CTS_REPAIR_TIMING = 1``) and
repair in their own ``POST_CTS_TCL`` hook, ``flow/common_post_cts.tcl``,
which first reattaches the SRAM clocks and rereads the constraints. The
branch steps put ``flow/branch_post_cts.tcl`` in its place. That file renames
``repair_timing_helper`` so that its first call sources the file named in
``BRANCH_PRE_REPAIR_TCL`` and then repairs, and it then sources the block's
own hook. ``flow/reorder.mk`` sets ``BRANCH_PRE_REPAIR_TCL`` to
``flow/reorder_pre_repair.tcl``, whose core is three commands.

.. code-block:: tcl

   source $::env(LINK_ROOT)/kupang_scan/tcl/kupang.tcl
   ks::reorder_in_session [list \
     wire_rc $::env(REORDER_WIRE_RC) \
     out $::env(REORDER_OUT) \
     config $::env(LINK_SCAN_CONFIG) \
     sdc_shift $::env(REORDER_SHIFT_SDC) \
     chains $::env(REORDER_CHAINS) \
     flow_hold_repair 1 \
     lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
     lib_fast $::env(FAST_LIB_FILES) \
     lib_slow $::env(SLOW_LIB_FILES)]
   estimate_parasitics -placement

``ks::reorder_in_session`` writes a copy of the open database, runs the pass
on the copy in a second OpenROAD, and replays the change list in the session
under an odb ECO journal, which undoes every edit on an error. The second
OpenROAD runs ``python3 -m kupang_scan.openroad``, so the package must be
importable there. The hook puts the checkout (or the copy of the tool that
``KUPANG_TOOL_ROOT`` names) on ``PYTHONPATH`` for that reason.
``flow_hold_repair 1`` leaves the hops between registers of one clock to the
repair that follows, as ``--flow-hold-repair`` does on the command line. The
flow's SDC leaves the scan enable free, so that repair times those hops.
Before a hop is left to the flow, the pass writes the constraints that the
session has loaded to ``work/flow.sdc`` and times the hop in them on its
edited database. A hop that the flow would not time, or would see with more
than 1 ps more slack than the shift mode, is repaired by the pass itself (see
`reorder`_). The final ``estimate_parasitics`` gives the repair estimates for
the nets that the pass added or rewired.

The second OpenROAD estimates wires with the platform's RC unless ``wire_rc``
names a file of ``set_wire_rc`` commands. The link controller's flow
estimates its clock wires on M5, whose resistance is far below the platform's
clock figure, so its hook gives ``flow/wire_rc.tcl`` to time the tree's
trunks as the flow does. On the command line, ``--wire-rc F`` gives the pass
the same file (see `reorder`_). Where the branch stitched with a previous
SCANDEF, the hook also passes it as ``previous``, as ``--previous`` does on
the command line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable of the flow
     - Use in the hook
   * - ``REORDER_CHAINS``
     - the chain file of the stitch, ``build/link-reduced/reorder/stitch/link_top.chains.json``
   * - ``REORDER_OUT``
     - the pass's output folder, ``build/link-reduced/reorder/reorder``
   * - ``REORDER_SHIFT_SDC``
     - the shift SDC, ``tests/cases/link/sdc/shift.sdc``
   * - ``LINK_SCAN_CONFIG``
     - the scan configuration
   * - ``TECH_LEF``, ``SC_LEF``, ``ADDITIONAL_LEFS``
     - the LEFs, technology first
   * - ``FAST_LIB_FILES``, ``SLOW_LIB_FILES``
     - Liberty of both corners, SRAM views included
   * - ``REORDER_WIRE_RC``
     - the flow's wire RC, ``flow/wire_rc.tcl``
   * - ``REORDER_PREVIOUS``
     - the previous SCANDEF, where the branch has one

To do the same in another ORFS flow, set ``SKIP_CTS_REPAIR_TIMING`` to 1 and
give ``POST_CTS_TCL`` a hook that runs these three commands and then
``repair_timing_helper``. The chain file must come from the stitch of the
same netlist. ``flow/reorder_edit.sh`` shows how the reorder branch takes the
candidate's stitch where one exists for the same key and runs its own
otherwise.

``make reorder-picture-reduced`` runs this branch up to the tree, and ``make
reorder-routed-reduced`` through routing. The pass's report is printed in the
tree stage's log (``build/link-reduced/reorder/logs/4_1_cts.log``) and its
files are in ``build/link-reduced/reorder/reorder/``. On the run made for this
guide (commit ``890dfa4``) the pass moved 4 registers, added 6 delay cells,
left 17 hops within one clock to the flow's repair, all of which the flow
view accepted, and retimed a worst shift hold of -3.5 ps before that repair.
After the repair the check below found all 17 at 10 ps or more.
An earlier run through routing (commit ``038ff01``, with 16 hops left to the
flow) ended with a worst shift hold of +9.5 ps and no miss in ``verify
--timing``.

Checking the left hops after repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whether the flow closed the hops that the pass left to it shows only after
its repair. ``flow/reorder_post_repair.tcl`` checks them in the same session.
Source it at the end of the post-CTS hook, once the flow has repaired hold and
legalized. The reorder branch does so through its own ``POST_CTS_TCL``,
``flow/reorder_post_cts.tcl``, which runs the branch's usual hook first. The
core of the check is these commands.

.. code-block:: tcl

   set design [[ord::get_db_block] getName]
   set check_out $::env(REORDER_OUT)/check_left
   estimate_parasitics -placement -spef_file $check_out/flow_parasitics.spef
   ks::check_left_in_session [list \
     out $check_out \
     config $::env(LINK_SCAN_CONFIG) \
     sdc_shift $::env(REORDER_SHIFT_SDC) \
     chains $::env(REORDER_OUT)/$design.chains.json \
     report $::env(REORDER_OUT)/$design.report.json \
     spef_fast ${check_out}/flow_parasitics_fast.spef \
     spef_slow ${check_out}/flow_parasitics_slow.spef \
     lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
     lib_fast $::env(FAST_LIB_FILES) \
     lib_slow $::env(SLOW_LIB_FILES)]

The session first writes its own parasitic estimate, one SPEF per corner
(``flow_parasitics_fast.spef`` and ``flow_parasitics_slow.spef``), so the
check times the hops on the wires that the flow's repair saw. The check then
times every hop that the pass's report left to the flow in the shift view, on
a copy of the session's database in a second OpenROAD, so the flow's
constraints stay loaded. It writes ``DESIGN.check_left.json`` and ``.txt``
into ``REORDER_OUT/check_left`` and stops the stage with an error where a
left hop is still below ``[margins] hold_ns``.

Inputs
------

Every pass that reads a design takes the same inputs, listed in the
specification's section *Commands*.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Option
     - Input
   * - ``--lef F``
     - technology LEF first, then cell and macro LEFs (repeat the option)
   * - ``--lib-fast F``, ``--lib-slow F``
     - Liberty of the fast and the slow corner, SRAM views included (repeat
       the option, plain or gzipped)
   * - ``--odb F``
     - the placed database
   * - ``--def F --verilog F``
     - DEF with its Verilog netlist, in place of ``--odb``
   * - ``--sdc-shift F``
     - the shift-mode SDC
   * - ``--sdc-func F``
     - the functional SDC, optional
   * - ``--config F``
     - the scan configuration
   * - ``--spef-fast F``, ``--spef-slow F``
     - parasitics, for ``reorder`` and ``verify --timing`` (give both or
       neither)
   * - ``--out DIR``
     - the output folder, and any missing folders above it are made

``stitch`` and ``reorder`` need every input but ``--sdc-func`` and the
parasitics. ``replay`` needs ``--lib-fast``, ``--lib-slow`` and ``--out``
besides its own options. Their ``--help`` shows the optional inputs in
brackets, and a run without some of the required ones names all that are
missing. No pass times the functional mode yet, so ``--sdc-func`` is only
checked to exist when you give it.

The shift SDC is the one that matters. The specification's section *Modes*
gives what it must hold, and ``tests/cases/link/sdc/shift.sdc`` is an example.
Every clock port gets the shift period with one waveform. Scan enable is held
at 1 at the ``SE`` pins of the scan registers, not at its port, because an
``ICGx1`` whose enable is held at 1 passes no rising edge in OpenSTA. The other
test controls get their shift values by case analysis. Clocks are propagated
only when ``clock_tree_built`` is set, which the reorder pass does. The hold
check at the ``D`` pins of scan registers is removed and their setup check is
replaced by a bound of one shift period. No exception may reach an ``SI`` pin,
a lockup latch or a scan port, and ``verify`` fails on one that does.

Scan configuration
------------------

The scan configuration is a TOML file, given in full in the specification's
section *Scan configuration*. Names are those of the database, and ``*`` is
the only wildcard. The reduced link controller's configuration,
``tests/cases/link/scan_reduced.toml``, reads as follows with the segment cut
short.

.. code-block:: toml

   chains = 4
   scan_enable = "scan_en"
   scan_in = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
   scan_out = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]

   [shift]
   test_mode = 1

   # Shadow configuration, loaded in a fixed order by the test program
   [[segment]]
   name = "cfg_shadow"
   cells = [
     "u_cfg.shadow_q_reg[0]",
     "u_cfg.shadow_q_reg[1]",
     # up to u_cfg.shadow_q_reg[28]
   ]

   # Error-injection LFSR
   [dont_touch]
   cells = ["u_tx.u_dt_inject.*"]

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Key
     - Meaning
     - Reduced link controller
   * - ``chains``
     - number of chains
     - 4
   * - ``scan_enable``
     - the scan-enable port
     - ``scan_en``
   * - ``scan_in``, ``scan_out``
     - one port a chain, as many as ``chains``
     - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
   * - ``[shift]``
     - every other test control and its value while shifting
     - ``test_mode = 1``
   * - ``[[segment]]``
     - at most one pre-ordered segment, its cells named exactly and scan-in
       side first
     - ``cfg_shadow``, 29 registers
   * - ``[[exclude]]``
     - registers kept off the chains, with the reason to print
     - none
   * - ``[dont_touch]``
     - instances treated as dont-touch beside the database's own flags
     - ``u_tx.u_dt_inject.*``, 16 registers
   * - ``[cells]``
     - lockup latches, delay cells and the scan-out buffer, if not the defaults
     - defaults
   * - ``[margins] hold_ns``
     - the reorder pass's routing margin on predicted hold slack
     - default, 0.010 ns

Chain length sets the tester's shift cycles, so choose the number of chains
from your shift budget. Each chain holds L or L+1 registers, with L the
scannable count divided by the number of chains and rounded down. The link
controller's choice of 4 and 16 chains is derived in its specification,
section *Number of chains*. The segment counts towards its chain's length and
must not be longer than a balanced chain.

A missing or unknown key, a port count that differs from ``chains``, or a
name that matches nothing in the design stops the pass with an input error
before any edit.

Commands
--------

``python3 -m kupang_scan COMMAND --help`` lists the options of each command.
``plan`` and ``retimed`` are called by the Tcl layer and are not meant to be
run by hand. OpenROAD runs with 4 threads unless the environment variable
``KUPANG_THREADS`` gives another number.

stitch
~~~~~~

``stitch`` takes the design inputs above, all but the parasitics, and writes
its results into ``--out``. The scan library is derived from the Liberty
files on every run.

.. code-block:: bash

   make link-start-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   python3 -m kupang_scan stitch $kit --odb build/link-reduced/start/start.odb \
     --sdc-shift tests/cases/link/sdc/shift.sdc \
     --config tests/cases/link/scan_reduced.toml --out build/guide/stitch

The pass prints its progress as it goes. On the run made for this guide
(commit ``890dfa4``) it took 8 s and printed these lines among others.

.. code-block:: text

   kupang-scan: selected 1028 of 1062 registers, 34 left off, 23 clock gates to enable (0.0 s)
   kupang-scan: found 38 synchronizer runs and a segment of 29 (0.0 s)
   kupang-scan: partitioned 4 domains over 1 islands into 4 chains (0.0 s)
   kupang-scan: row capacity holds 1028 swaps and 2 new cells (5170 sites) (0.3 s)
   kupang-scan: legalized in 0.1 s: 2184 instances moved
   kupang-scan: stitch: wrote 8 files to .../build/guide/stitch, and its working files to .../build/guide/stitch/work

Its chain file, SCANDEF, change list and netlist were the same, byte for
byte, as those of ``make candidate-stitch-reduced`` at that commit, as they
were at ``ce3db3d`` and ``13023e6``. At full size the pass takes under a
minute (48 s for 49,933 instances, recorded in the link controller's
candidate run).

Run ``stitch`` on a database that has not been stitched. A database that
already holds a lockup latch of an earlier pass (``ks_lockup_*``) is refused.
``stitch --previous`` refuses the other cells of an earlier pass too
(``ks_scanout_*`` and ``ks_delay_*``), since it reads every cell name.

The scan-out buffer (``ks_scanout_<chain>_<n>``, ``BUFx2_ASAP7_75t_R`` unless
``[cells] scan_out_buffer`` names another, or ``""`` for none) keeps the long
wire to the port off the last register's functional net, so the flow's repair
buffers that wire and leaves the register's functional paths as they were. A
chain whose last register drives nothing else gets none. The SCANDEF and the
chain file do not list it.

stitch --previous
~~~~~~~~~~~~~~~~~

After a netlist drop, give ``stitch`` the SCANDEF of the last run on the block
before the drop with ``--previous F``. That is the reorder's SCANDEF, because
the reorder rewrites the chains. The design is the new netlist as the stock
flow has synthesized and placed it, not yet stitched. The pass keeps the
registers of the SCANDEF on their chains as far as the new placement allows,
takes in the new registers and balances the lengths again. Its rules are in
the specification's section *Incremental stitch*.

Registers are matched by instance name. A register of the SCANDEF that the new
design does not hold, or that is now left off (excluded, dont-touch or without
a scan twin), is dropped and listed with its reason. A renamed register counts
as one dropped and one new. The old lockup latches (``BITS 0``) are not
carried over, because the chain rules place the latches afresh. A SCANDEF that
does not fit the design or the configuration stops the pass with an input
error before any edit (see `Errors`_).

Each kept register stays on the chain of its scan-in port, in its old order
within its domain segment. Each new register goes into its domain's segment
on the chain where it adds the least cost, and new registers behind one clock
gate are gathered next to each other. The lengths are then brought back to L
or L+1 by moving registers across chain boundaries within one domain, new
ones first. Where no run of chains that share a domain leads from a long
chain to a short one, the short chain gets a new domain segment with the
lockup latches that the chain rules require.

Cost here is the stitch's own, which is the wire by the distance rule plus
10 um for each hop between two clock nets. The report gives wire by the
distance rule alone, and cost where it says so.

A block placed anew no longer follows the old order, so each chain compares
the kept order (the old order with the new registers inserted) with a fresh
order of the same registers. It keeps the old order while that costs at most
``--keep-order-margin P`` percent more than the fresh one, and takes the fresh
order otherwise. The default of 5% is derived in the specification. A margin
of 0 takes the fresh order wherever it is cheaper, and a margin of 100 keeps
every old order that costs up to twice the fresh one.

The old split of registers into chains can still cost far more than a plain
stitch of the new placement, even where every chain keeps within its margin.
The pass therefore also stitches the new design as a plain ``stitch`` would,
and keeps its chains while their total cost is at most P percent above the
plain stitch's. Otherwise it exchanges registers of one domain between two
chains toward the plain stitch, largest saving first and with every length
kept, for at most eight rounds. If the total is then still above the margin,
the pass takes the plain stitch, and every kept register that changed chain
or position counts as changed.

The netlist drop of the link controller adds a write stage ahead of the
replay buffer and a synchronizer for the lock status. Its start database is
built by ``make BLOCK=link_drop link-start-reduced``. The SCANDEF of the block
before the drop is the one that the reorder wrote in the tree stage of its
reorder branch.

.. code-block:: bash

   make reorder-picture-reduced
   make BLOCK=link_drop link-start-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_drop_reduced.mk)
   python3 -m kupang_scan stitch $kit --odb build/link_drop/link-reduced/start/start.odb \
     --previous build/link-reduced/reorder/reorder/link_top.scandef \
     --sdc-shift tests/cases/link/sdc/shift.sdc \
     --config tests/cases/link/scan_reduced.toml --out build/guide/drop

On the run made for this guide (commit ``890dfa4``) it took 8 s and printed
these lines among others.

.. code-block:: text

   kupang-scan: selected 1050 of 1084 registers, 34 left off, 24 clock gates to enable (0.0 s)
   kupang-scan: matched 1028 of 1028 registers of .../build/link-reduced/reorder/reorder/link_top.scandef, 0 dropped, 22 new (0.3 s)
   kupang-scan: placed 22 new registers with 3 moves beside their own clock nets, rebalancing moved 27 registers (13 kept ones) and opened 0 domain segments (0.3 s)
   kupang-scan: kept chains cost 3337.4 um, a plain stitch 3000.2 um (0.4 s)
   kupang-scan: exchanged 34 registers toward the plain stitch, kept chains cost 3263.5 um against 3150.2 um (0.5 s)
   kupang-scan: exchanged 26 registers toward the plain stitch, kept chains cost 3275.3 um against 3150.2 um (0.6 s)
   kupang-scan: took the plain stitch: 0 chains kept their order within 5% and 4 were reordered, 849 kept registers changed chain or position (0.6 s)

The report's figures tell the test team what changed. ``registers_changed``
counts the kept registers that moved to another chain or out of their old
order (``registers_changed_chain`` and ``registers_changed_position``), and
``registers_new`` and ``registers_dropped`` count the rest.
``plain_stitch_taken`` is 1 where the pass took the plain stitch, and
``plain_ports_matched`` is 1 where it then matched the plain chains to the
scan ports that held most of their registers; ``plain_ports_overlap`` and
``plain_ports_own_overlap`` count the kept registers left on their old chain
with those ports and with the plain stitch's own. The lines above come from a
commit before the matching, so a run at a later commit prints one line more
on the ports, and its figures differ. The text
report adds a table of the chains against the SCANDEF, with which chains were
taken, each chain's order and the wire and cost of both orders, and lists the
dropped and new registers. The other figures are listed in the
specification's section *Incremental stitch*.

.. code-block:: text

   Chains against .../build/link-reduced/reorder/reorder/link_top.scandef (keep-order margin 5%)
     Taken: the plain stitch (kept chains 3275.3 um, plain stitch 3000.2 um by the stitch's cost)
     chain   order  length  kept  new  changed  on another chain  out of order  kept order (um)  fresh order (um)  ...
     chain0  plain  262     242   20   211      54                157           1253.7           576.5             ...
     chain1  plain  262     262   0    213      88                125           1017.1           623.8             ...
     chain2  plain  263     263   0    232      95                137           1273.4           622.2             ...
     chain3  plain  263     261   2    193      70                123           1466.4           872.7             ...

The new placement of the reduced block moved its registers so far that every
old order was 1.6 to 2.2 times as long as a fresh one, and the kept chains as
a whole cost 11% more than a plain stitch of the drop. The exchanges brought
that down to 8.8% in their first round, short of the 5% margin, and the second
round raised it again, so the pass took the plain stitch. Its SCANDEF is then
the same as that of a plain ``stitch``, and 849 of the 1,028 kept registers
changed chain (307) or position (542). With ``--keep-order-margin 100`` every
chain kept its order and only 13 registers changed, but the estimated wire
doubled (5,147.7 um against 2,500.2 um). Read the table before you hand over
the SCANDEF, and weigh the changed registers against the wire.

In the link controller's flow, ``make BLOCK=link_drop
candidate-stitch-reduced`` runs the same stitch as the drop's own branch
step, with the SCANDEF of the reorder's tree stage of the block before the
drop, which it builds first where it is missing. Delay cells are not listed
in a SCANDEF and the new placement holds none, so the reorder that follows
repairs shift hold afresh. Give it the same SCANDEF with ``--previous``, as
described under `reorder --previous`_. The drop's reorder branch does so.

reorder
~~~~~~~

``reorder`` takes the design inputs and ``--chains F``, the chain file of the
stitch. Every chain cell must still be in the database with a scan or latch
master. Without ``--spef-fast`` and ``--spef-slow`` the pass estimates
parasitics from placement with the platform's wire RC, which it finds under
``$FLOW_HOME``. Its method is in the specification's section *Reorder pass*.

The pass times the hop from each scan-in port to the first register, every
hop along the chain, and the hop from the last cell into the scan-out port,
where the shift SDC gives the port an output delay. A miss at either port is
repaired to four times ``[margins] hold_ns``, because no repair after the pass
sees it and a port hop's slack moves most after routing. Where two delay cells
fall short of that but still reach ``hold_ns``, the hop gets the two cells of
most delay. The delay cells of the scan-out hop go beside the last register and
drive the port's buffers, or the port itself where it has none. A scan-out
port without buffers whose net carries the port's own name must keep that
net, so its hop is listed instead of repaired.

With ``--flow-hold-repair`` the pass leaves every hop between two registers
of one clock to the flow's hold repair and lists it as left open. It still
repairs the port hops and the hops between clocks, which the flow's SDC does
not time. Use the option only where a hold repair that times the scan paths
follows the pass, and give that repair's SDC with ``--sdc-flow F``. Before
the pass leaves a hop to the flow, it times the hop in that SDC on its edited
database in a second OpenROAD. A hop without a hold check there, or with more
than 1 ps more slack than in the shift mode, is not left to the flow. The pass
then plans again and repairs those hops itself, and it stops with exit status
1 if the third plan still leaves a hop that the flow would not time alike.
The report lists the rejected hops under *Hops not left to the flow* and
counts them in ``hops_not_left_to_flow``.

The pass is meant to run in the flow's session before timing repair, as
described above. You can also run it on a database file after the tree. The
example below runs it again on the tree stage of the reorder branch, which
already holds the delay cells of the pass and the flow's hold buffers. The
pass keeps those hops as they stand and lists one in the report only where it
stays below the margin.

.. code-block:: bash

   make reorder-picture-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   python3 -m kupang_scan reorder $kit --odb build/link-reduced/reorder/4_cts.odb \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --sdc-shift tests/cases/link/sdc/shift.sdc \
     --config tests/cases/link/scan_reduced.toml --out build/guide/reorder

On the run made for this guide (commit ``890dfa4``) the pass took 15 s. It
kept 15 hops and 137 registers in place, moved 3 registers, added 9 delay
cells and left one hop at 9.4 ps after legalization, below the margin though
the planner had predicted it above.

A file run estimates wires with the platform's RC unless you give the flow's
own file with ``--wire-rc F``. The flow of the link controller estimates its
clock wires on M5, so the platform's RC puts the pass's slacks a few
picoseconds away from those of the pass in the flow on hops across the tree.
Give the flow's file to time them as the flow does.

.. code-block:: bash

   python3 -m kupang_scan reorder $kit --odb build/link-reduced/reorder/4_cts.odb \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --wire-rc flow/wire_rc.tcl \
     --sdc-shift tests/cases/link/sdc/shift.sdc \
     --config tests/cases/link/scan_reduced.toml --out build/guide/reorder-rc

The pass sources the file in place of the platform's, after it has read the
design and before it times anything, so the file must set the RC of every
kind of wire. ``flow/wire_rc.tcl`` sources the platform's file first and then
moves the clock wires to M5. A file that leaves the signal or clock wires
without resistance or capacitance stops the pass with status 2. On the tree
stage of the reorder branch (commit ``48197dc``) the run without the option
found 12 hops below the margin before any edit, moved 3 registers and added 9
delay cells, as above. With ``flow/wire_rc.tcl`` it found the worst hop at
10.1 ps and none below the margin, so it moved no register and added no delay
cell, because the pass and the hold repair in the flow had already closed
every hop on that estimate. The report's ``retimed_with`` names the file that
the pass estimated with. The option serves estimated parasitics only, so it is
an input error together with ``--spef-fast`` and ``--spef-slow``.

To leave the hops within one clock to the flow, add the flow's SDC. A file run
has no session whose constraints it could write, so give the block's flow SDC
as the flow reads it.

.. code-block:: bash

   python3 -m kupang_scan reorder $kit --odb build/link-reduced/reorder/4_cts.odb \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --sdc-shift tests/cases/link/sdc/shift.sdc \
     --config tests/cases/link/scan_reduced.toml \
     --flow-hold-repair --sdc-flow tests/cases/link/sdc/flow.sdc --out build/guide/reorder-flow

On the same run it added no delay cell and left 9 hops to the flow. The flow
view timed all 9 in its first plan, none with more slack than the shift mode,
and the pass printed
``round 1: every hop left to the flow is timed there, no better than in the
shift mode``.

reorder --previous
~~~~~~~~~~~~~~~~~~

After ``stitch --previous``, give ``reorder`` the same SCANDEF with
``--previous F``. The pass then takes no swap between chains that would move
a register of the SCANDEF off the chain of its scan-in port. Moves inside a
register's own chain are taken as before, and so are swaps of a register that
the stitch had already moved to another chain. Without the option the pass
does not know the old chains, and a register that the stitch kept can leave
its chain unreported.

The report then holds the final chains against the SCANDEF in the form of the
stitch's, without the orders and their wire, and the figures
``registers_changed``, ``registers_changed_chain`` and
``registers_changed_position``. A register of the SCANDEF that is on no chain
of the chain file is listed as dropped, ``not on a chain``. The file is
checked as the stitch checks it, and a SCANDEF whose registers are mostly on
no chain of the chain file is an input error.

The drop's reorder branch builds its tree stage as the block before the drop
does, with the stitch of the previous section, and its hook hands the same
SCANDEF to the reorder in the session.

.. code-block:: bash

   make BLOCK=link_drop reorder-picture-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_drop_reduced.mk)
   python3 -m kupang_scan reorder $kit --odb build/link_drop/link-reduced/reorder/4_cts.odb \
     --chains build/link_drop/link-reduced/reorder/reorder/link_top.chains.json \
     --previous build/link-reduced/reorder/reorder/link_top.scandef \
     --sdc-shift tests/cases/link/sdc/shift.sdc \
     --config tests/cases/link/scan_reduced.toml --out build/guide/drop-reorder

On the run made for this guide (commit ``890dfa4``) the pass took 18 s,
moved 4 registers and added 13 delay cells. It printed
``read 1028 registers of .../link_top.scandef, which keep their chains`` and
later ``307 registers of .../link_top.scandef are on another chain and 541 out
of their order``. The stitch had put 307 on another chain too, and the
reorder in the branch's own tree stage, which the flow gives the SCANDEF,
printed the same line. The report's table gives each chain's ``length``,
``kept``, ``new``, ``changed``, ``on another chain`` and ``out of order``.

reorder --check-left
~~~~~~~~~~~~~~~~~~~~

After the flow's hold repair, ``reorder --check-left --report F`` checks the
hops that a reorder report ``F`` left to the flow. Give it the repaired
database, the reorder's own chain file with ``--chains`` and the design
inputs of the pass. It times every left hop in the shift view, as the pass
does, and writes ``DESIGN.check_left.json`` and ``DESIGN.check_left.txt`` into
``--out``. It exits with status 0 where every left hop meets ``[margins]
hold_ns`` and with 1 otherwise, and it writes its files in both cases. The
check takes neither ``--flow-hold-repair`` nor ``--sdc-flow``.

In the link controller's tree stage the reorder runs before the flow's
repair and the stage ends after it, so ``4_cts.odb`` is the database to check.
The stage's own check runs in the flow's session and writes the session's
parasitics into ``reorder/check_left``. Give those to the check by hand, so
that it times the hops on the wires that the flow's repair saw.

.. code-block:: bash

   make reorder-picture-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   python3 -m kupang_scan reorder $kit --check-left --odb build/link-reduced/reorder/4_cts.odb \
     --report build/link-reduced/reorder/reorder/link_top.report.json \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --spef-fast build/link-reduced/reorder/reorder/check_left/flow_parasitics_fast.spef \
     --spef-slow build/link-reduced/reorder/reorder/check_left/flow_parasitics_slow.spef \
     --sdc-shift tests/cases/link/sdc/shift.sdc \
     --config tests/cases/link/scan_reduced.toml --out build/guide/check_left

On the run made for this guide (commit ``890dfa4``) the check took 12 s and
ended with exit status 0, as the stage's own check had.

.. code-block:: text

   kupang-scan check of the hops left to the flow's hold repair for link_top

     report     .../build/link-reduced/reorder/reorder/link_top.report.json
     database   .../build/link-reduced/reorder/4_cts.odb
     timed with parasitics from SPEF
     margin     10.0 ps
     result     pass

   Left hops still open (0 of 17)

The worst of the 17 hops read 10.6 ps. Without the two SPEF files the check
estimates the parasitics itself with the platform's clock wire RC, whose
resistance is more than twice that of the M5 estimate of the flow, and on
the same database it found one hop at 9.2 ps. The cause is recorded in
``runs/link/reorder/check_left.md``. Give ``--wire-rc flow/wire_rc.tcl`` in
place of the SPEF files to estimate as the flow does. At commit ``48197dc``
the check then read each of the 17 hops as the run with the session's SPEF
files did, with the worst at 10.6 ps.

A hop that meets hold but stays short of the margin is listed under "Left
hops met but below the margin" and does not fail the check. Only a hop that
misses hold, or one that can no longer be timed, fails it.

Each hop still open is listed with one of these reasons.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Reason
     - Meaning and action
   * - ``N ps after the flow's hold repair, a hold violation``
     - The flow's repair left the hop with negative hold slack in the shift
       mode. Read the hop in sign-off's shift-mode hold report after routing,
       or run the pass without ``--flow-hold-repair`` so that it repairs the
       hop itself.
   * - ``no longer a hop of the chain file``
     - The two registers no longer follow each other in the chain file. Give
       the chain file and report of the same reorder run.
   * - ``the shift view did not time the hop``, ``not timed in the shift view after the flow's repair``
     - The timer has no hold check at the capturing pin. Look for a clock gate
       without test control or a case analysis that stops the clock.

The reorder pass rewrites the chain file and the SCANDEF. Hand over the
reorder's files, not the stitch's, once the pass has run.

verify
~~~~~~

``verify`` traces every chain of a netlist or database and checks it against
the SCANDEF, the chain file and the scan configuration. It writes
``DESIGN.verify.json`` and ``DESIGN.verify.txt`` into ``--out`` and prints the
text.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Meaning
   * - ``--netlist F`` or ``--odb F``
     - the netlist, or a database whose netlist OpenROAD writes first
       (``--verilog`` is a second name for ``--netlist``)
   * - ``--top NAME``
     - the top module, when the netlist holds several
   * - ``--scandef F``, ``--chains F``, ``--config F``
     - the SCANDEF, the chain file and the scan configuration
   * - ``--library F`` or ``--lib F ...``
     - the scan library, or Liberty to derive it from (``--lib-fast`` serves
       as ``--lib`` when ``--lib`` is not given)
   * - ``--lef F``
     - LEF whose pin directions let the check find scan nets with two drivers
   * - ``--sdc-shift F``
     - the shift SDC, whose exceptions are checked
   * - ``--out DIR``
     - where the reports go (made if missing)
   * - ``--timing``
     - also time every scan hop, see below

A netlist carries no dont-touch flags, so ``--netlist`` takes only the
configuration's ``[dont_touch]`` list, while ``--odb`` also reads the
database's flags. The link controller's flow runs the check on the routed
netlist.

.. code-block:: bash

   make reorder-routed-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   python3 -m kupang_scan verify $kit --netlist build/link-reduced/reorder/6_final.v \
     --scandef build/link-reduced/reorder/reorder/link_top.scandef \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --config tests/cases/link/scan_reduced.toml --sdc-shift tests/cases/link/sdc/shift.sdc \
     --out build/guide/verify

The run made for this guide ended as follows, with exit status 0.

.. code-block:: text

   chains 4, registers 1062, scannable 1028, on chains 1028, lockups 2, length spread 0
     chain0: scan_in[0] to scan_out[0], 257 flops, 0 lockups traced
     chain1: scan_in[1] to scan_out[1], 257 flops, 0 lockups traced
     chain2: scan_in[2] to scan_out[2], 257 flops, 1 lockups traced
     chain3: scan_in[3] to scan_out[3], 257 flops, 1 lockups traced
   left off: dont_touch 16, no_scan_twin 18
   checks: ports pass, trace pass, drivers pass, scandef pass, coverage pass, scan_enable pass, balance pass, lockups pass, hops pass, synchronizers pass, segment pass, sdc_shift pass
   shift timing not checked (no --timing)
   0 faults

verify --timing
~~~~~~~~~~~~~~~

With ``--timing``, ``verify`` also times the shift mode as sign-off reads it.
It needs ``--odb``, ``--lib-fast``, ``--lib-slow`` and ``--sdc-shift``, and
takes ``--spef-fast`` and ``--spef-slow`` where you have them. It writes the
timer's log as ``DESIGN.verify.timing.log``. The method and its faults are in
the specification's section *Shift timing check*. Without parasitics the check
estimates them from the routing guides or from placement.

.. code-block:: bash

   make reorder-routed-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   python3 -m kupang_scan verify $kit --timing --odb build/link-reduced/reorder/6_final.odb \
     --spef-fast build/link-reduced/reorder/6_final.spef \
     --spef-slow build/link-reduced/reorder/6_final.spef \
     --scandef build/link-reduced/reorder/reorder/link_top.scandef \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --config tests/cases/link/scan_reduced.toml --sdc-shift tests/cases/link/sdc/shift.sdc \
     --out build/guide/timing

The flow extracts one corner, so its SPEF stands for both. On the run made
for this guide the check took 24 s and found no fault.

.. code-block:: text

   shift timing (parasitics from SPEF): worst hold 0.0095 ns at the fast corner, worst setup 1.8488 ns at the slow corner, over 1030 scan pins and the scan-out ports
   shift hold violations on scan hops: 0
   functional hold endpoints that the shift SDC leaves timed and that fail: 0
   0 faults

Run the check after the clock tree. Before it, the clocks reach the registers
as unbuffered nets, and their hold misses say nothing about the tree that the
flow will build. The check follows the clock of every chain cell back to its
port, and where no buffer or inverter lies on any of these paths it says so in
the first line of its timing section, and in ``clock_tree`` in the JSON. The
faults and the exit status stay as they are. On the stitched reduced block
(the reorder branch's stitch, commit ``3a7ee11``) the section began as
follows.

.. code-block:: text

   no clock tree: no chain cell has a buffer or inverter on its clock path, so the hold figures below come from unbuffered clock nets and do not predict the design after clock-tree synthesis
   shift timing (parasitics estimated from placement): worst hold -0.2275 ns at the fast corner, worst setup 1.6873 ns at the slow corner, over 1030 scan pins and the scan-out ports
   shift hold violations on scan hops: 524

On the same branch after the tree the check found 168 buffers and inverters
on those paths and printed no such line.

shift-bench
~~~~~~~~~~~

``shift-bench`` writes a self-checking Verilog testbench that holds the shift
controls from the chain file, pulses every shift clock at the shift period and
shifts a known pattern through every chain. With ``--run`` it compiles the
bench with Icarus and runs it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Meaning
   * - ``--netlist F`` or ``--odb F``
     - the netlist to simulate, or a database whose netlist is written beside
       the bench as ``BENCH.netlist.v``
   * - ``--top NAME``
     - the top module, when the netlist holds several
   * - ``--chains F``
     - the chain file
   * - ``--out F``
     - the testbench file to write (its folder is made if missing)
   * - ``--margin N``
     - shift cycles beyond the longest chain, each one a checked bit
       (default 64)
   * - ``--run``
     - compile and simulate the bench
   * - ``--cell-models F``
     - cell models with a clock-to-output delay, by default those that
       ``flow/simlib.py`` writes under ``build/simlib/``
   * - ``--model F``
     - a further model, such as an SRAM (repeat the option)
   * - ``--timeout S``
     - simulation limit in seconds (default 3600)

Give a model for every macro of the netlist. The platform's model of
``fakeram7_256x32`` merges new data into the old word, so the link controller
uses its own, ``tests/cases/link/tb/fakeram7_256x32.v``.

.. code-block:: bash

   make reorder-routed-reduced
   python3 -m kupang_scan shift-bench --netlist build/link-reduced/reorder/6_final.v \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --out build/guide/bench/shift_bench.v --run \
     --model tests/cases/link/tb/fakeram7_256x32.v

The bench shifts the longest chain's length plus ``--margin`` cycles, so each
chain checks ``--margin`` bits that have passed through every cell. On the run
made for this guide it compiled and ran in 6 s.

.. code-block:: text

   chain chain0: 257 flops, 64 bits checked, 0 mismatches, pass
   chain chain1: 257 flops, 64 bits checked, 0 mismatches, pass
   chain chain2: 257 flops, 64 bits checked, 0 mismatches, pass
   chain chain3: 257 flops, 64 bits checked, 0 mismatches, pass
   4 passed, 0 failed
   shift-bench: PASS: 4 passed, 0 failed

scan-wire
~~~~~~~~~

``scan-wire`` measures the routed wire that serves the scan path alone, traced
back from every ``SI`` pin, lockup latch and scan-out port through scan-only
cells to the first pin that also serves functional logic. The rule is in the
specification's section *Measuring the bars*. It needs no chain file, so it
measures a branch stitched by another tool alike.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Meaning
   * - ``--odb F``
     - the routed database
   * - ``--config F``
     - the scan configuration, for its scan-out ports and lockup cells
   * - ``--library F`` or ``--lib F ...``
     - the scan library, or Liberty to derive it from (``--lib-fast`` serves
       as ``--lib``)
   * - ``--chains F``
     - a chain file whose scan-out ports are added (optional)
   * - ``--out F``
     - the JSON result

.. code-block:: bash

   make reorder-routed-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   python3 -m kupang_scan scan-wire $kit --odb build/link-reduced/reorder/6_final.odb \
     --config tests/cases/link/scan_reduced.toml \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --out build/guide/scan_wire.json

On the run made for this guide (commit ``038ff01``) it printed 1,791.545 um of
scan-only wire. The figure moves by about 1 um between runs of one commit,
with the router's thread count.

Compare two branches by measuring both from the same start database.
``make reorder-scan-wire-reduced`` measures the reorder branch alone.
``make scan-wire-reduced`` routes and measures the stitch-only branch and the
baseline branch (OpenROAD's own DFT), and ``make release-reduced`` measures
the baseline and the reorder branch and puts both in one table with the rest
of the bars.

replay
~~~~~~

``replay`` applies a change list to a database without running the placer,
because the list records every position that legalization gave. It takes
``--odb F``, ``--changes F`` and ``--out DIR``, and the Liberty of both
corners, which the Tcl layer reads with the database. LEF files are needed only
with ``--def``. Every line is checked against the database before any edit,
so a list that does not fit changes nothing.

.. code-block:: bash

   make candidate-stitch-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   python3 -m kupang_scan replay $kit --odb build/link-reduced/start/start.odb \
     --changes build/link-reduced/candidate/stitch/link_top.changes.tcl \
     --out build/guide/replay

A replay writes ``DESIGN.odb`` and ``DESIGN.v``. On the runs made for this
guide (commits ``ce3db3d`` and ``13023e6``) the replayed netlist was the same
as the stitch's, and every instance had the same master, location and
orientation in both databases.

library
~~~~~~~

``library`` writes the scan library that the passes derive from Liberty, so
you can see which cells have a scan twin. It takes ``--lib F ...``,
``--out F`` and, for its ``[cells]``, an optional ``--config F``. Like every
command that takes ``--lib``, it takes one or more files after each ``--lib``,
and you can repeat the option. The format is in the specification's section
*Scan library*.

.. code-block:: bash

   python3 -m kupang_scan library \
     --lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
     $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
     --out build/guide/library.json

It prints ``library: 70 cells, 6 of 9 plain flops with a scan twin``. The three
without one are ``DFFHQx4``, ``DFFLQx4`` and ``DFFASRHQNx1``.

lockup-bench
~~~~~~~~~~~~

``lockup-bench`` shows in simulation that the lockup latches drive only scan
inputs, beside the structural check of ``verify``. It simulates two copies of
the netlist in the functional mode with the same stimulus, forces the output
of every lockup latch of the chain file away from its own value in one copy,
and compares the state and functional inputs of every register and macro and
every output port of the two copies before each rising clock edge. The
stimulus, the forcing and the result are given in the specification's section
*Lockup bench*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Meaning
   * - ``--netlist F`` or ``--odb F``
     - the flat netlist, or a database whose netlist is written first
   * - ``--chains F``
     - the chain file, whose cells of kind ``lockup`` are forced
   * - ``--library F`` or ``--lib F ...``
     - the scan library, or Liberty to derive it from (``--lib-fast`` serves
       as ``--lib``)
   * - ``--out DIR``
     - the folder for the bench, its log and the JSON result
   * - ``--clock PORT=NS``
     - the functional period of a clock port (repeat the option)
   * - ``--reset PORT=LEVEL``
     - a reset port and its asserted level, released after
       ``--reset-cycles`` (default 8)
   * - ``--hold PORT=VALUE``
     - an input port held at 0 or 1
   * - ``--cycles N``
     - cycles of the slowest clock after the reset (default 2000)
   * - ``--seed N``, ``--show N``
     - the stimulus seed (1), and how many mismatches are printed (20)
   * - ``--model F``, ``--cell-models F``
     - macro models, and cell models in place of those of ``flow/simlib.py``
   * - ``--timeout S``, ``--keep-image``
     - the simulation limit in seconds (3600), and keeping the compiled image

The bench holds the chain file's test controls at the inverse of their shift
values and drives every other input with random values. The chain file's
clocks run at the shift period unless ``--clock`` gives them their functional
period. Give every other clock port with ``--clock`` and every reset with
``--reset``, or the bench drives them as random inputs. A small block in
``tests/cases/lockup/`` runs in seconds, with a planted variant whose latch
also drives a functional gate.

.. code-block:: bash

   python3 -m kupang_scan lockup-bench --netlist tests/cases/lockup/demo.v \
     --chains tests/cases/lockup/demo.chains.json \
     --lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
     --clock clk_a=1.0 --clock clk_b=1.3 --reset rst_n=0 --cycles 200 \
     --out build/guide/lockup_demo

It passes in about a second. The same command with
``tests/cases/lockup/demo_planted.v`` fails with exit status 1 and lists the
mismatches.

On the reduced link controller, give the design's clock periods and its
three resets, as the release run of ``flow/release.mk`` does.

.. code-block:: bash

   make reorder-routed-reduced
   kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)
   python3 -m kupang_scan lockup-bench $kit --netlist build/link-reduced/reorder/6_final.v \
     --chains build/link-reduced/reorder/reorder/link_top.chains.json \
     --model tests/cases/link/tb/fakeram7_256x32.v \
     --clock clk_core=1.7 --clock clk_tx=2.8 --clock clk_rx=2.7 \
     --reset rst_core_n=0 --reset rst_tx_n=0 --reset rst_rx_n=0 \
     --out build/guide/lockup

On the routed reorder branch (commit ``13023e6``, bench at ``27909c6``) it
compared 2,324 signals over 7,275 samples in 33 s and passed. Each of the two
lockup latches reached its one load, the ``SI`` pin of the next register,
with several thousand differing samples and toggles. The result's
``unknown_at_end`` gave 184 compared signals still unknown in the undisturbed
copy at the end, which the four-state comparison counts as matches, so read
that figure too.

The command exits with 0 on a pass, 1 on a mismatch, a load that the forcing
did not reach or a simulator failure, 2 on an input error, and 4 where the
chain file lists no lockup latch, so there is nothing to check.

Outputs
-------

A pass writes its files into ``--out``, named after the design. The
specification gives each format in its own section (*Chain file*, *SCANDEF*,
*Change list*, *Report*, *Snapshot*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``DESIGN.odb``, ``DESIGN.v``
     - the edited database and netlist, from which the flow goes on
   * - ``DESIGN.scandef``
     - the ``SCANCHAINS`` section for the test team, exact for ``DESIGN.v``
   * - ``DESIGN.chains.json``
     - the chain file for pattern generation, with each cell's clock, edge
       and inversion parity from scan-in
   * - ``DESIGN.changes.tcl``
     - the change list, for ``replay``
   * - ``DESIGN.report.txt``, ``DESIGN.report.json``
     - the report, as text and as JSON
   * - ``snapshot.json``
     - the snapshot that the planner read
   * - ``work/``
     - the pass's working files and ``openroad.log``, kept for diagnosis.
       With ``--flow-hold-repair`` it also holds the flow view's timing of each
       plan (``flow_view_1`` and on), and in a session the constraints that
       the left hops were checked in (``flow.sdc``).

``reorder --check-left`` writes ``DESIGN.check_left.json`` and
``DESIGN.check_left.txt``, with its timing under ``work/check_left``.

While it runs, a pass writes into ``DIR.staging`` beside the output folder and
moves the files into ``--out`` only once it has succeeded. A pass that fails in
OpenROAD leaves its log as ``DIR.failed.log``. In a flow's session the
results go to the hook's ``out`` folder, and the pass's own database and log
to ``out/work/reorder``.

Delay cells and the flow's buffers on a hop are not chain elements, so the
SCANDEF and the chain file stay exact after timing repair and routing. A
lockup latch that the flow resizes (``DLLx2`` for ``DLLx1``) is still taken as
a lockup latch by ``verify``. A flop must keep the chain file's master.

Reading the report
------------------

The text report has five parts: the figures, the chains with their ports and
lengths, the registers left off, the lockup latches with the crossing that
each serves, and the hold paths left open. The JSON report holds the same
lists under ``figures``, ``left_off``, ``lockups`` and ``open_hold``. The
reorder pass works from the chain file and lists no registers left off. Its
text report says so in one line (``Registers left off: none listed, ...``),
and its JSON keeps ``left_off`` as an empty list. Keep the stitch's report for
them.

A ``stitch --previous`` or ``reorder --previous`` report adds, after the
chains, the chains against the previous SCANDEF and the registers dropped and
new, under ``previous`` in the JSON. A reorder with ``--flow-hold-repair``
adds at its end the flow view (the SDC, the number of plans and the hops
checked in the last) and the hops not left to the flow, under ``flow_view``
and ``not_left_to_flow``.

Registers left off
~~~~~~~~~~~~~~~~~~

Every register that is not on a chain is listed with exactly one reason, the
first that applies in this order.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Reason
     - Meaning
     - What you can do
   * - ``excluded``
     - named in ``[[exclude]]``, printed with the configured reason
     - Nothing, unless the exclusion is wrong.
   * - ``dont_touch``
     - dont-touch in the database or the configuration
     - Lift the flag if the register may be scanned.
   * - ``dont_touch_net``
     - its output drives a dont-touch net
     - The same, for the net.
   * - ``no_scan_twin``
     - its master has no scan equivalent, and the detail names the cause
       (for example ``asynchronous pins RESETN, SETN``)
     - Keep cells without a twin out of synthesis where the register should
       be scanned. The link controller's flow bars ``DFFHQx4`` and
       ``DFFLQx4``.
   * - ``gate_dont_touch``
     - behind a dont-touch clock gate that cannot be given test control, named
       in the detail
     - Give the gate test control in the netlist, or lift its flag.
   * - ``no_shift_clock``
     - no clock reaches its clock pin in shift mode
     - Check the shift SDC's clocks and case analysis.
   * - ``multiple_shift_clocks``
     - more than one clock reaches its clock pin
     - Add the test-mode clock selection to the shift SDC's case analysis.
   * - ``clock_not_from_port``
     - its clock does not come from a port
     - Give a generated or divided clock a bypass from a port in test mode.

On the reduced link controller the stitch leaves 34 registers off: the 18
reset synchronizer stages (``no_scan_twin``) and the 16 LFSR registers of the
error injector (``dont_touch``).

Hold paths left open
~~~~~~~~~~~~~~~~~~~~

The stitch leaves hold to later steps and lists no open hold path. The reorder
pass lists every hop that it leaves below ``[margins] hold_ns``, with the
slack in nanoseconds and a reason. The reasons are written as sentences in
which the names and figures of the hop are filled in.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reason
     - Meaning and action
   * - ``scan net NET is dont-touch``
     - The hop can be neither rewired nor given delay cells. Lift the flag or
       leave the hop to a repair that may touch it.
   * - ``INST is dont-touch``
     - The same, for a chain cell at either end of the hop.
   * - ``its delay cells come from an earlier reorder``
     - The hop is kept as it stands. Reorder once a stitch, and stitch again
       before a second reorder.
   * - ``its input net NET is driven by INST, not by LAUNCH``
     - The hop runs through a buffer that the pass did not add, usually a hold
       buffer of a repair that ran before the pass. Run the pass before timing
       repair.
   * - ``lockup latch INST has nets that the flow buffered``
     - The latch and both its neighbours keep their places.
   * - ``the skew needs N ps, more than two delay cells give (M ps)``
     - The clock skew between the two registers is beyond two delay cells.
       The text goes on to say why no lockup latch could go there (next to a
       latch, inside a synchronizer, or no room within 10 um). Look at the
       clock tree between the two registers.
   * - ``the port hop needs N ps, more than two delay cells give (M ps)``
     - The same, for the hop from a scan-in port to the first register or
       from the last register to a scan-out port.
   * - ``the first register changed from the E1 to the E2 edge, so the old slack does not carry over``
     - The port hop is not predicted. Time it in sign-off.
   * - ``the last cell changed from OLD to NEW on another edge, so the old slack does not carry over``
     - The same, for the hop into a scan-out port.
   * - ``port P is on a net of its own name, which must stay on the port``
     - The scan-out port has no buffers and its net carries the port's name,
       so no delay cell can go before it. Let the flow buffer the port, or
       repair the hop after the pass.
   * - ``N delay cells would break shift setup at the slow corner (S ns of setup slack, D ns of delay)``
     - The setup slack at the slow corner is less than the cells' delay.
   * - ``left to the flow's hold repair, which times hops within one clock``
     - With ``--flow-hold-repair``, a hop between two registers of one clock
       that the flow view times alike. The figure ``hops_left_to_flow`` counts
       these. Check them after the flow's repair with ``reorder
       --check-left`` and after routing with ``verify --timing``.
   * - ``no room for a delay cell near INST within 10 um``
     - The rows around the capturing register are full. The flow's hold
       repair that follows the pass can fix the hop. The figure
       ``hops_without_room`` counts these.
   * - ``not timed in the shift view``, and after the retiming ``not timed in the shift view after the edits``
     - The timer has no hold check at the capturing pin. Look for a clock
       gate without test control or a case analysis that stops the clock.
   * - ``below the margin after legalization, though the planner predicted it would not be``
     - The retiming on the edited database finds the hop below the margin.
       Check it after routing with ``verify --timing``.

A hop that the flow view rejects is listed under *Hops not left to the flow*
with its shift and flow slack and one of these reasons, and the pass repairs
it as without ``--flow-hold-repair``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reason
     - Meaning and action
   * - ``the flow view has no hold check at PIN from INST``
     - No hold path from the launching register reaches the pin in the
       flow's SDC, for example behind an exception or an asynchronous clock
       group. Nothing to do, unless the flow should time the hop.
   * - ``the flow view gives N ps of hold slack, more than the shift mode's M ps``
     - The flow sees more than 1 ps more slack, so its repair would stop
       short of the margin in the shift mode. Compare the derates,
       uncertainties and parasitics of the flow's SDC with the shift SDC.
   * - ``the flow view did not time the hop``
     - The hop was missing from the list that the flow view timed. Report it
       as a fault of the tool.

Figures
~~~~~~~

The figures of both passes are listed in the specification's section *Report*.
After a stitch, look at ``scannable`` against ``registers``, at ``lengths``
(L or L+1 each) and at ``lockups``. After a reorder, compare
``shift_hold_worst_before_ns`` with ``shift_hold_worst_after_ns`` and read
``hops_below_margin_after``, ``delay_cells``, ``registers_moved``,
``hops_without_room``, ``hops_left_to_flow`` and ``hops_not_left_to_flow``.
``port_hops`` and ``scan_out_hops`` count the timed hops at the scan-in and
scan-out ports. After ``stitch --previous``, read ``registers_changed`` with
``registers_kept``, ``registers_new`` and ``registers_dropped``,
``chains_kept_order`` against ``chains_reordered``, and
``plain_stitch_taken``. After ``reorder --previous``, compare
``registers_changed_chain`` with the stitch's figure.

Judging a result
----------------

Judge the routed block, not the pass's own database, because timing repair,
routing and the flow's buffers all come after the passes. The link
controller's flow runs each check as a make target on the routed branch, and
``make reorder-reduced`` runs them all and prints the pass's figures.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - Target on the reorder branch
     - Pass when
   * - ``verify``
     - ``make reorder-verify-reduced``
     - exit status 0 and ``0 faults``, every check ``pass``
   * - ``verify --timing``
     - ``make reorder-timing-reduced``
     - exit status 0: no shift hold or setup miss on a scan hop
   * - ``shift-bench``
     - ``make reorder-bench-reduced``
     - ``N passed, 0 failed`` for N chains
   * - ``scan-wire``
     - ``make release-reduced`` (both branches)
     - every net is measured, and the figure is below the baseline's
   * - ``lockup-bench``
     - part of ``make release-reduced``, which also signs off both branches
     - exit status 0 and ``lockup-bench: PASS``

``verify`` runs its checks in a fixed order and prints each one with
``pass`` or ``fail``. ``drivers`` is ``not run`` without ``--lef`` or
``--odb``, and ``sdc_shift`` is ``not run`` without ``--sdc-shift``. Each
fault is printed as ``FAULT KIND [chain, position, instance]: detail``.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Check
     - Faults
     - Raised when
   * - ``ports``
     - ``chain_ports``
     - the chains and their ports differ from the configuration, or a shift
       control or clock is no input port of the netlist
   * - ``trace``
     - ``scan_in``, ``dead_end``, ``multiple_sinks``, ``loop``, ``merge``,
       ``multiple_drivers``
     - a scan-in is no input port, or the scan path from a cell reaches no
       scan input, reaches several, returns to itself, enters another chain or
       meets a net with two drivers
   * - ``trace``
     - ``order_chain_file``, ``master``, ``kind``, ``pins``, ``parity``,
       ``scan_out``, ``length``
     - the traced chain differs from the chain file
   * - ``scandef``
     - ``scandef``, ``order_scandef``
     - the traced chain differs from the SCANDEF, or the SCANDEF has a
       ``FLOATING`` group
   * - ``coverage``
     - ``left_off``, ``unscannable_on_chain``, ``missing``, ``not_traced``,
       ``not_in_chain_file``, ``chain_file``
     - a scannable register is on no chain, an unscannable one is on a chain,
       or the chain file and the netlist disagree on a member
   * - ``scan_enable``
     - ``scan_enable``, ``gate_test_enable``
     - an ``SE`` pin of a scan register or clock gate does not reach the scan
       enable through buffers
   * - ``balance``
     - ``balance``
     - two chains differ by more than one register
   * - ``lockups``
     - ``lockup_load``
     - a lockup latch drives anything other than a scan input
   * - ``hops``
     - ``hop_rule``
     - a hop breaks the chain rules (a missing latch, a latch on the wrong
       clock level, two latches in a row, a latch at a chain's end)
   * - ``synchronizers``
     - ``synchronizer``
     - a synchronizer run is split across chains or broken up in its chain
   * - ``segment``
     - ``segment``
     - the segment is not whole and in order
   * - ``sdc_shift``
     - ``sdc_exception``, ``sdc_parse``
     - an exception of the shift SDC reaches a scan pin, lockup latch, scan
       port or clock, or a line of the SDC cannot be read
   * - ``drivers``
     - ``drivers``
     - scan nets hold pins of cells that neither the LEF nor the database
       describes
   * - ``shift_timing``
     - ``shift_hold``, ``shift_setup``, ``shift_check_missing``,
       ``data_pin_timed``, ``shift_pin_missing``, ``hold_unaccounted``,
       ``shift_timing``
     - see the specification's section *Shift timing check*

``verify --timing`` also lists every functional hold endpoint that fails in
the shift mode (register data, clock gate enables, macro pins and so on).
These are no faults, because the shift SDC leaves them timed, but read them
against sign-off's shift-mode hold report.

``shift-bench`` prints one line a chain with its flops, checked bits and
mismatches, and ends with ``N passed, 0 failed``. A chain passes only if it
checked at least one bit and found no mismatch. The bench fails on a compile
error, a missing result line, a result that covers fewer chains than the
chain file, and a run past ``--timeout``.

``scan-wire`` prints the total scan-only wire and the count of nets measured.
A net that it cannot measure exactly is printed as a problem and fails the
command.

Errors
------

Every command ends with one of these exit statuses.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - success, and for a check, no fault found
   * - 1
     - a check found a fault (``verify``, ``shift-bench``, ``scan-wire``,
       ``reorder --check-left``), the flow view still rejected a left hop
       after three plans, or OpenROAD failed in a way that is no input error
   * - 2
     - bad or unsupported input, including a wrong option. Nothing was
       written to ``--out`` and no input file was changed.
   * - 3
     - the plan cannot be made to fit the design, legalization failed, the
       run was interrupted, or the tool failed internally (a traceback is
       printed)
   * - 4
     - ``lockup-bench`` only: the chain file lists no lockup latch, so there
       is nothing to check

An error is printed as ``kupang-scan: error: ...``. Where the pass stopped
inside OpenROAD, the last line says so and names the kept log.

.. code-block:: text

   kupang-scan: error: scan-in port scan_in[9] is not a port of link_top
   kupang-scan: error: the planner stopped with status 2
   kupang-scan: error: stitch failed in OpenROAD (status 2); nothing was written to .../build/guide/again, and the log is .../build/guide/again.failed.log

.. list-table::
   :header-rows: 1
   :widths: 45 8 47

   * - Message
     - Status
     - What to do
   * - ``the following arguments are required: --lef, --lib-fast, ...``, ``no design given (--odb, or --def with --verilog)`` and the like
     - 2
     - Give the missing options. A ``kit`` variable that is not set in your
       shell leaves out every LEF and Liberty file.
   * - ``--out DIR lies under F, which is not a folder``, ``--out DIR cannot be made, because F is not writable``
     - 2
     - Choose an output folder under one that you can write.
   * - ``scan configuration F: ...`` (a missing or unknown key, ``4 scan_in ports for 3 chains``, a pattern that matches no instance)
     - 2
     - Correct the configuration.
   * - ``scan-in port P is not a port of DESIGN``, ``test control 'P' is not a port of the design``
     - 2
     - Name the ports as the database has them.
   * - ``DESIGN already holds ks_..., so it has been stitched before; ...`` (``stitch``), ``DESIGN already holds ks_..., which an earlier pass added; ...`` (``stitch --previous``)
     - 2
     - Both stitches run on a database that no pass has edited. Give the
       start database, or after a netlist drop the new one, and the SCANDEF
       of the last run with ``--previous``.
   * - ``previous SCANDEF F is of design X, not of Y``, ``previous SCANDEF F holds N chains, the configuration M``, ``no register of previous SCANDEF F is an instance of DESIGN``, ``N of the M registers of previous SCANDEF F are not in DESIGN, more than 50%, ...``
     - 2
     - Give the SCANDEF of this block, written for the same number of chains.
   * - ``previous SCANDEF F: chain C starts at P, which is not a scan_in port of the configuration``, ``... runs from P to Q, but the configuration pairs P with R``, ``... two chains start at P``
     - 2
     - Keep the scan ports of the configuration, in the same pairs, as in the
       run that wrote the SCANDEF.
   * - ``previous SCANDEF F: chain C has a FLOATING group, so its order is not known``, ``previous SCANDEF F names INST twice``
     - 2
     - Give the SCANDEF that the reorder wrote, without edits.
   * - ``previous SCANDEF F puts INST on a chain, but in DESIGN it is a KIND (MASTER), not a register``
     - 2
     - A cell of the new netlist has taken a register's old name. Give that
       cell another name.
   * - ``--keep-order-margin P is outside 0 to 100 percent``, ``--keep-order-margin is given without --previous``
     - 2
     - Give a margin from 0 to 100, together with ``--previous``.
   * - ``--flow-hold-repair needs the flow's SDC (--sdc-flow), ...``, ``--sdc-flow is given without --flow-hold-repair``
     - 2
     - Give both options or neither.
   * - ``no register of previous SCANDEF F is on a chain of the chain file``, ``N of the M registers of previous SCANDEF F are on no chain of the chain file, more than 50%, ...``
     - 2
     - Give ``reorder --previous`` the SCANDEF that the stitch of this chain
       file read.
   * - ``--check-left needs the report of the reorder pass (--report)``, ``--report is given without --check-left``, ``--check-left takes neither --flow-hold-repair nor --sdc-flow``, ``--check-left takes no --previous``
     - 2
     - Give the check the reorder's report and chain file, without the
       options of the pass.
   * - ``N registers behind a clock gate show no shift clock, for example ...``
     - 2
     - The shift SDC holds a clock gate's enable, most often through case
       analysis on the scan-enable port. Hold 1 at the scan registers' ``SE``
       pins instead.
   * - ``clock gate G has its test enable SE on NET, which is neither a constant nor the scan enable``
     - 2
     - Tie the gate's test enable low or to the scan enable in the netlist.
   * - ``the segment holds N registers, more than the longest balanced chain ...``
     - 2
     - Use fewer chains or a shorter segment.
   * - ``segment S names INST, which cannot go on a chain (REASON)``
     - 2
     - Take the register out of the segment, or remove the reason.
   * - ``without --spef-fast and --spef-slow the parasitics are estimated with the platform's wire RC, but FLOW_HOME is not set``
     - 2
     - Set ``FLOW_HOME`` or give both SPEF files.
   * - ``wire RC file (--wire-rc) F does not exist``, ``--wire-rc is given with --spef-fast and --spef-slow, ...``
     - 2
     - Give a wire RC file that exists, and leave it out where you give SPEF
       files.
   * - ``cannot read wire RC 'F': ...``, ``wire RC 'F' leaves the signal wires of the fast corner without resistance or capacitance``
     - 2
     - The file failed in OpenROAD or set one kind of wire alone. Source the
       platform's ``setRC.tcl`` at its top, as ``flow/wire_rc.tcl`` does.
   * - ``the chain file is for X, the database holds Y``, ``chain cell INST is a MASTER, not a scan flop``
     - 2
     - Give ``reorder`` the chain file of the stitch that made this database.
   * - ``the flow view still rejects N hops left to it after 3 rounds``
     - 1
     - The lines before it name each rejected hop with its reason (``not
       left to the flow: A to B, ...``). Correct the flow's SDC, or run the
       pass without ``--flow-hold-repair``.
   * - ``row R segment [X0, X1] um cannot take N new cells ...``
     - 3
     - The rows near a macro or in a dense region lack room for the larger
       scan twins. Lower the utilization there and place again.
   * - ``N units of M registers need a chain each ...``, ``chain N cannot be filled to Q registers without splitting a synchronizer or the segment``, ``the chain that holds synchronizer ... has no other register of its domain to end on``
     - 3
     - The synchronizer runs or the segment do not fit the balance. Change
       the number of chains, or exclude a false synchronizer run.
   * - ``no room for lockup latch ... within 20 um ...``
     - 3
     - The reorder found no site for a lockup latch. Free room near the
       register and run the pass again.
   * - ``the shift view timed none of the N hops of the chain file ...``
     - 3
     - The shift SDC stops every scan clock. Check its clocks and case
       analysis.
   * - ``legalization failed: ...``
     - 3
     - Read ``DIR.failed.log``. The database is unchanged.

``shift-bench`` and ``scan-wire`` print their own failures as
``shift-bench: FAIL: ...`` and ``scan-wire: FAIL: ...``, with status 1.

Limits
------

The open items of the tool are listed with their reasons in the README's
known issues. These are the ones that a block owner meets first.

- A ``reorder`` run from the command line estimates wires with the
  platform's RC unless ``--wire-rc`` names the flow's file. ``verify
  --timing`` has no such option. Where the flow estimates clock wires
  otherwise, as the link controller's does on M5, give ``verify --timing``
  the extracted or written parasitics of the flow.
- A configuration holds at most one pre-ordered segment.
- The passes know ASAP7 as installed. The scan library is derived from its
  Liberty, the default lockup latches are ``DLLx1`` and ``DHLx1``, and the
  default delay cells are ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``.
- The stitch leaves shift hold at the scan-in ports to the flow, whose own
  SDC may not time those hops against the register's clock. The reorder pass
  times and repairs them, to four times ``hold_ns``.
- The reorder pass sizes delay cells from the Liberty tables, not with the
  timer, and places them only within 10 um of the capturing register. A hop
  without room there is left to the flow's hold repair.
- The reorder pass's own delay cells cost about three times the routed
  detour of a flow hold buffer. Without ``--flow-hold-repair`` the full-size
  link controller's reorder branch routed more scan wire than the baseline.
  The release flow, with the option, routed 10.2% less.
- The synchronizer search takes any input port as a possible asynchronous
  source. A false run longer than a balanced chain stops the stitch with exit
  status 3.
- No pass reads the functional SDC yet.
