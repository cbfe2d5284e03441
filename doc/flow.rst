Zephyr-ITP flow
===============

The block is implemented on the ASAP7 kit of OpenROAD-flow-scripts by the project's own flow: Yosys for synthesis and one OpenROAD Tcl script per stage, run by make from the committed files. This document is the reference for the technology set-up that every stage reads, with the reason for each setting.

Technology set-up
-----------------

The set-up is generated at build time by `make tech`, which runs `flow/technology.tcl` in OpenROAD against the kit installed under `$FLOW_HOME/platforms/asap7`. It writes three files into the technology folder (`build/tech/` by default): `tech.tcl` with the views, cell lists, layers and limits, `margins.tcl` with the margins by stage, and `rc.tcl` with the per-layer RC. The margins have a file of their own, so that a change to them reruns only the stages that repair. No file of the kit is copied into the repository.

Cell lists are found in the kit's LEF views by cell class or by name, so they follow the installed kit. The set-up only removes cells from what the kit offers or tightens its figures. The one setting that is less pessimistic than the kit is the clock tree stage's wire estimate (see Per-layer RC).

Libraries and corners
---------------------

===================  ==========================================================  ==================================================
Setting              Value                                                       Reason
===================  ==========================================================  ==================================================
flavours             LVT (`_ASAP7_75t_L`) first, SLVT (`_ASAP7_75t_SL`) second   Flops, clock cells, taps, ties and fill come from
                                                                                 the first flavour, and repair may use the second.
                                                                                 The kit defaults to RVT. The choice is not derived
                                                                                 from a run of this block.
Liberty groups       INVBUF, SIMPLE, AO, OA and SEQ of each flavour, NLDM        The kit's full set. Where the kit carries two dated
                                                                                 SIMPLE views for a corner, the older is read,
                                                                                 because the kit's own flow reads that one.
corners              slow (SS), fast (FF) and typical (TT)                       Repair runs at slow and fast in one session. TT
                                                                                 serves power and the views.
macros               `fakeram_256x64`, `fakeram7_128x64`                         The kit's SRAM macros, which have a typical view
                                                                                 only. The SDC derates them by 10% at every corner.
flop mapping         the SS SEQ view of the first flavour                        Synthesis maps flops against the slow corner.
site                 `asap7sc7p5t`, from the first cell LEF                      The kit's site.
SLVT limit           32% of the standard cells                                   The specification's limit, reported at each stage.
===================  ==========================================================  ==================================================

Don't-use cells
---------------

The list is read by synthesis (ABC and flop mapping) and by every OpenROAD stage. A pattern that matches no view that is read does nothing.

================================  ============  =====================================================================
Pattern                           Origin        Reason
================================  ============  =====================================================================
`*x1p*_ASAP7*`, `*xp*_ASAP7*`     kit           The smallest drives crowd the pins. This is the kit's own reason,
                                                and it was not measured on this block.
`SDF*`, `ICG*`                    kit           Scan flops and clock gates are placed only by the flow's scan swap
                                                and by the RTL's clock gate wrapper, never by synthesis or repair.
`DFFHQx4_*`, `DFFLQx4_*`          block         These flops have no scan twin, so a flop mapped to them could not
                                                join a chain.
`DFFLQN*`                         block         Falling-edge flops have no scan twin of the same polarity in use.
`*_ASAP7_75t_R`                   block         RVT is not read at all. It is listed so that a stray view cannot
                                                bring it back.
================================  ============  =====================================================================

Clock cells
-----------

=====================  ==============================================  ===========================================================
Setting                Cells                                           Reason
=====================  ==============================================  ===========================================================
tree buffers           `BUFx4`, `BUFx6f`, `BUFx8`, `BUFx10`,           LVT buffers only. The reason is general practice.
                       `BUFx12`, `BUFx12f`, `BUFx16f` (LVT)
root buffer            `BUFx16f_ASAP7_75t_L`                           It drives the whole trunk.
SRAM clock buffer      `BUFx4_ASAP7_75t_L`                             It gives a small input load on the register tree and
                                                                       drives the SRAM's 25 fF clock pin.
RTL clock gate         `ICGx1_ASAP7_75t_L`                             Instantiated by the clock gate wrapper in the RTL.
=====================  ==============================================  ===========================================================

The tree is built without dummy loads, because the builder otherwise looks for an SLVT inverter that has no LEF view here (CTS-0118).

Buffers
-------

==================  ==================================  =====================================================================
Setting             Cell                                Reason
==================  ==================================  =====================================================================
port buffer         `BUFx4_ASAP7_75t_L`                 Placed on every input and output in placement, and on `scan_en`,
                                                        which case analysis hides from `buffer_ports`. It is also the input
                                                        driver that synthesis and the SDC assume.
hold fix            chosen by `repair_timing -hold`     No stage passes a buffer list, so repair takes its own buffer from
                                                        the cells that the don't-use list leaves. The kit's flow uses
                                                        `BUFx2`.
==================  ==================================  =====================================================================

Physical cells
--------------

=============  ===============================================================  ==================================================
Setting        Cells                                                            Reason
=============  ===============================================================  ==================================================
tap            `TAPCELL_ASAP7_75t_L`, also as the end cap                       The kit's tap. Taps stand 25 um apart, with rows
                                                                                cut 2 um around the macros and dropped where they
                                                                                are shorter than 14 um.
tie            `TIEHIx1_ASAP7_75t_L`, `TIELOx1_ASAP7_75t_L`                     The kit's ties. Synthesis maps constants to them,
                                                                                and each load gets a tie of its own beside it.
fill           `FILLER`, `FILLERxp5`, `DECAPx1`, `DECAPx2`, `DECAPx4`,          The kit's fill list, found by the LEF class
               `DECAPx6`, `DECAPx10` (LVT), with their SLVT twins               CORE_SPACER, without `DECAPx2b` as in the kit's
                                                                                list. The SLVT twins are placed beside SLVT
                                                                                cells, which the placer requires (DPL-0050).
=============  ===============================================================  ==================================================

Fill is placed before detailed routing, because decap cells added after it can break spacing to the wires. The final netlist leaves out taps and fill.

Scan cells
----------

=================  =================================================  =============================================================
Setting            Cells                                              Reason
=================  =================================================  =============================================================
scan swap          `DFFHQNx1`, `DFFHQNx2`, `DFFHQNx3` to `SDFHx1`,    Each rising-edge flop is replaced by the scan flop of the same
                   `SDFHx2`, `SDFHx3` (LVT)                           drive after the floorplan.
lockup latch       `DLLx1_ASAP7_75t_L`                                It holds the launching flop's bit through its clock's high
                                                                      phase where a chain passes from one clock to the other.
=================  =================================================  =============================================================

Routing layers
--------------

=====================  ==========  ===========================================================================
Setting                Layers      Reason
=====================  ==========  ===========================================================================
signal                 M2 to M7    The kit's routing range.
clock                  M4 to M7    The kit's clock floor, because M2 and M3 are too resistive for the trunk.
supply                 M8 and M9   They carry the supply mesh only, and the M9 straps are the block's pins.
layer adjustment       0.25        The kit's global-route derating, on every signal layer.
=====================  ==========  ===========================================================================

Per-layer RC
------------

`rc.tcl` holds the estimate that every stage uses before extraction. It is built from the kit's `setRC.tcl`, which the kit gives as its correlation result over four other designs, with the M1 capacitance raised from a negative value to a minute positive one.

=========================  ===================================================  ========================================================
Item                       Value                                                Reason
=========================  ===================================================  ========================================================
M1 to M7, R and C          the kit's value, times this block's factor where     The factors come from OpenRCX on the routed signal nets
                           the factor is above 1                                of the seven-table release build of commit bd28596. A
                                                                                factor is never below 1, so a layer on which the kit
                                                                                is pessimistic keeps the kit's value.
signal wire estimate       the kit's value, times this block's factor           As for the layers.
clock wire estimate        the kit's value, and M4's layer RC while the tree    M4 has about 20 ohm/um, where the kit's clock estimate
                           is built                                             takes 51. This setting is less pessimistic than the kit.
vias V1 to V8              the kit's values                                     They equal the extraction's via resistance.
M8 and M9, R               8.4e-3 and 8.9e-3                                    The kit gives them no resistance, which stops the drop
                                                                                analysis (PSM-0021).
=========================  ===================================================  ========================================================

The factors, the measurement behind them and the layers on which the kit's resistance stays above the extraction's are given in the correlation record ("Correlation of the flow's estimates with sign-off", section "Per-layer RC"), and the figures are taken from there. Note that ASAP7 has one extraction rules set, so the slow and fast corners see the same wires.

Margins by stage
----------------

The margins are added to the SDC's own uncertainty, which is 40 ps of setup and 10 ps of hold on `clk` and 75 ps and 10 ps on `hclk`. They were set before the first routed run and are measured against this block's runs below.

=====================================================  ===================  ===================  ===================  ===================
Worst slack (setup at SS, hold at FF, mode func)       Seven tables,        Six tables,          Six tables,          Six tables,
                                                       commit bd28596       commit fef85a3       commit 1c2af35       commit 03563b0
=====================================================  ===================  ===================  ===================  ===================
setup after placement                                  +17.6 ps             +24.1 ps             +24.1 ps             +31.9 ps
setup after the clock tree                             -52.6 ps             -34.2 ps             -49.2 ps             -12.3 ps
setup at global routing, on the estimate               -12.5 ps             -20.0 ps             -32.9 ps             -53.5 ps
setup after detailed routing, on the extraction        -71.4 ps             -53.8 ps             -50.4 ps             -57.7 ps
setup after the ECO repair, on the same extraction     not run              not run              +2.2 ps              -3.3 ps
setup after the ECO's route, on its extraction         not run              not run              -71.3 ps             -45.9 ps
hold at global routing, on the estimate                -4.1 ps              +2.2 ps              +1.4 ps              +2.9 ps
hold after detailed routing, on the extraction         -7.4 ps              -6.0 ps              -6.4 ps              -7.5 ps
hold after the ECO repair, on the same extraction      not run              not run              +10.0 ps             +10.0 ps
hold after the ECO's route, on its extraction          not run              not run              -6.4 ps              +9.1 ps
=====================================================  ===================  ===================  ===================  ===================

The third column is the release run with the ECO stage of that time (runs/flow-release-eco.rst): its first route stops after three passes, and the route after the repair starts every net from new guides. The fourth is the release run of the stack pointer copies (runs/flow-release-keep.rst), whose detailed route runs to the end and whose ECO stage keeps the wires of every net that its repair leaves alone.

From global routing to the extraction the worst setup slack fell by 58.9 ps before the per-layer capacitance factors and by 33.8 ps and 17.5 ps after them, and the worst hold slack by 3.3 ps, 8.2 ps and 7.8 ps. The route margins of 10 ps therefore cover hold but not setup. The ECO stage closes the rest on the extraction of the detailed route and then routes only the nets that its repair changed, so the route margin no longer has to cover the extraction. Until commit 328aff7 the stage repaired a first route of three passes and then routed every net again from new guides, which lost the repair (-71.3 ps at commit 1c2af35). Between the clock tree and sign-off the 200 worst setup endpoints lost 44.5 ps on average and the 200 worst hold endpoints gained 33.6 ps (seven tables, correlation record, section "Endpoint slack after the clock tree"), but the global-route repair acts in between, so that change does not size the clock tree margin by itself. The placement margin of 30 ps left +17.6 ps and +24.1 ps at placement, and the two runs then lost 70 ps and 58 ps at the clock tree on single paths (the `retire_ready` port path through the reset's buffer tree at seven tables, since given a reset of its own, and one path from the key unit into the prediction queue at six), which are causes to fix rather than margin.

===============  =========  ========  ======================================  ===============================================================
Stage            Setup      Hold      Read by                                 Reason
===============  =========  ========  ======================================  ===============================================================
placement        30 ps      0 ps      setup repair in placement               The ideal clock hides skew and the wires are estimated. The
                                                                              figure is general practice.
clock tree       20 ps      8 ps      repair after the tree, and hold repair  About 20 ps of setup were lost from the tree to routing on
                                      in mode shift                           other ASAP7 blocks, and hold inside a flat block reads 4 to 6
                                                                              ps worse at sign-off. A wider hold margin would buffer every
                                                                              scan input, whose clock-to-output at FF is 28 ps.
route            10 ps      10 ps     repair at global routing                Left for the extraction against the estimate, which the ECO
                                                                              stage repairs on. The figure is general practice.
eco              10 ps      10 ps     repair in the ECO stage, on the         Left for the route of the changed nets, which keeps every
                 + 30 ps              extraction of the detailed route        other wire. The setup repair aims 30 ps higher, timed on the
                                                                              global route of the nets that it changes (below), and that
                                                                              route gave back 36.3 ps of it in the release run of fe3e6cf.
===============  =========  ========  ======================================  ===============================================================

`repair_design` also takes slew and capacitance margins after routing: 15% and 10% at global routing, and 10% and 5% in the ECO. The release build's extraction found 536 pins over the slew limit that `repair_design` had left on the global-route estimate.

At placement `repair_design` runs with a fan-out limit of 24, so that a net of more loads gets a buffer tree before its slew is mended. Without the limit it buffered such nets along their Steiner trees, and on nets spread over the die those buffers formed serial chains of up to 42 cells, each driving one load and the next buffer. Such chains gave the worst setup paths of three release runs (the stack pointer at 1c2af35, the core reset at 03563b0 and the retire queue's head pointer at 94b67dd, -178 ps at the clock tree). With the limit the longest chain is 9 buffers (release run of 862602e). The ECO stage's setup repair removes no buffer, because in the release run of 03563b0 it removed the port buffer of `scan_in[4]`. After its repair, the ECO stage also removes the wires of every net that still breaks the slew or capacitance limit on the extraction, since `repair_design` judges a net by its own wire estimate and leaves a net whose route wanders far from its pins as it found it. A buffer or inverter of less than six times the unit drive on such a net takes the six-times cell of its threshold voltage (`BUFx6f` or `INVx6`). In the release run of 862602e a `BUFx2` drove the scan enables of 21 flops beside it and of three clock gates of the prediction queue 120 um away, and their pins stayed at 358 ps on the extraction, were left alone by the repair and read 375.6 ps after the route.

The ECO stage repairs in rounds on the extraction of the detailed route. After each round's repair it legalises the new and resized cells, removes the wires of every net that the repair changed, routes those nets globally, and times them on that global route with every other net on the extraction. The two are merged into one SPEF file for each corner, because a second SPEF file read for a corner replaces the first instead of adding to it. The repair goes on while the worst setup slack on that timing is under its aim of 40 ps or the worst hold slack under 10 ps, for at most three rounds. During the repair the placement estimate of a changed net takes 1.24 times the kit's signal wire resistance and 1.13 times its capacitance, near the ratios of the extraction to the estimate on the nets that the ECO of commit 7f5532f changed (1.19 and 1.12 on the matched netlist, runs/release-eco-global-route.rst). With the kit's estimate the repair read +39 to +41 ps in each of three rounds, while the global route of its changed nets read -11.51, -8.12 and -17.92 ps, because each net that a round touched fell back to the lighter estimate. In the release run of commit fe3e6cf the first round repaired 266 endpoints to +29.72 ps and read +40.36 ps on the global route, the second read +40.50 ps, and the extraction of the route of its 976 changed nets read +4.19 ps (runs/release-eco-global-route.rst).

The ECO script can also run a second round on the extraction of the first round's route (`make extract_eco second_eco`), which `make finish` leaves out. It last ran at commit 7f5532f, before the rounds above, and its route read -50.96 ps against -52.84 ps after the first round (runs/release-repair-rounds.rst).

The clock tree stage routes the tree globally again once its gate delays and SRAM taps are set, repairs on that route, and routes once more before it writes its database and parasitics, so that the next stages and the clock tree check read parasitics of the netlist that it saves. The global route stage repairs and routes in two rounds. In the release run of the stack repair one round had repaired to +10.6 ps and its own route read -54.6 ps. In the run of commit c3af454 (runs/release-repair-rounds.rst) the clock tree read -11.6 ps of setup and -3.4 ps of hold on its own route, the global route -11.9 ps, and the ECO stage repaired 265 endpoints against 367 before.

The ECO and fix stages write their database before the route (`eco_unrouted.odb`, `fixed_unrouted.odb`), and `flow/route_attempts.sh` routes the changed nets from it in up to four sessions of `flow/route_changed.tcl`. The router can stop on a pin that has lost its access point (DRT-1231), and a route stopped that way leaves its partial work in the session, so every attempt starts from the written database, with the wires of each such pin's net removed.

A fix stage (`flow/last_fixes.tcl`) follows the ECO stage on the extraction of the ECO's route. It puts a buffer of the port buffer's type after the driver of every net still over the slew or capacitance limit and a port buffer on every port that meets logic without one, and repairs hold in mode func with the ECO's hold margin. A second session (`flow/shift_fixes.tcl`) then repairs hold in mode shift, which times the scan inputs that mode func holds off, and the nets of the new cells are routed as in the ECO stage. With no new cell the ECO's route stands. Both sessions read the SDC after the extraction, because the port budgets count from a reference register that the SDC picks from the parasitics read before it. Read before the extraction, it put the input delays of the release block at 223.0 ps at FF where the sign-off's sit at 206.0 ps, and the sign-off found 21 port paths under hold that the stage had read at +10 ps (runs/release-eco-global-route.rst). In the release run the func session put in 193 hold buffers and the port buffers of `scan_in[4]` and `scan_in[5]`, and the shift session 68 hold buffers. The slack of each session is read on its own parasitics, because reading the extraction again puts the old routes back on the changed nets.

Settings that no stage reads
----------------------------

The set-up also writes these lists, which no stage or check reads. They record the intended cells and can be removed or put to use.

=========================  =======================================================
Setting                    Content
=========================  =======================================================
`hold_buffers`             `BUFx2_ASAP7_75t_L`, `BUFx3_ASAP7_75t_L`
`clock_tree_buffer`        `BUFx12_ASAP7_75t_L`
`clock_inverters`          the `CKINVDCx` inverters (LVT)
`clock_gates`              the `ICGx` clock gates (LVT)
`decap_cells`              the decap cells of the fill list
=========================  =======================================================
