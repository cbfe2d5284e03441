Zephyr-ITP integration notes
============================

Zephyr-ITP is delivered as one hard block (`itp`) of 139.536 um by 207.36 um, with its GDS, an abstract LEF, Liberty timing models at SS, TT and FF, the netlist, SPEF at each corner and the SDC of both modes. The core is 135.216 um by 203.04 um, inset 2.16 um from every edge of the block. The block is placed once per core, with its long west edge facing the fetch unit. Every figure below was measured on the block of the release run recorded in "Release run with the ECO timed on the global route". The sign-off command ended in SIGNOFF PASS on this block. The block is not signed off, because the project's own checks listed in the project overview fail on it.

Pins
----

Signal pins are on M4 and M6 on the west edge and on M5 and M7 on the north and south edges. No pin is on the east edge. The spans below are the pin positions in the final DEF, measured from the block's lower left corner.

=====================================  =====  ======  ====================  ======================
Interface                              Bits   Edge    Layers (bits)         Span (um)
=====================================  =====  ======  ====================  ======================
`clk`                                  1      west    M4                    y 138.2
`rst_n`                                1      west    M6                    y 74.7
fetch request (`fetch_*`)              52     west    M4                    y 138.3 to 143.2
prediction (`pred_*`)                  232    west    M4 (159), M6 (73)     y 69.2 to 116.2
resolve (`resolve_*`)                  104    west    M4 (92), M6 (12)      y 16.6 to 69.1
retire update (`retire_*`)             228    south   M5 (206), M7 (22)     x 0.7 to 122.8
AHB-Lite with `hclk` and `hresetn`     88     north   M5 (71), M7 (17)      x 83.2 to 138.8
scan (`scan_*`)                        17     north   M5 (10), M7 (7)       x 8.3 to 119.6
=====================================  =====  ======  ====================  ======================

Signals are routed on M2 to M7, and the abstract blocks M1 to M7 over the whole outline. The chip may route over the block on M8 and M9 only where the block's supply straps leave room.

Clocks
------

=========  ===========  ====================================================================
Clock      Frequency    What the integrator supplies
=========  ===========  ====================================================================
`clk`      800 MHz      the core clock, from the core's clock tree, on the west edge
`hclk`     400 MHz      the fabric clock, asynchronous to `clk`, on the north edge
=========  ===========  ====================================================================

The block handles every crossing between the two clocks itself, so no external synchroniser is needed. In scan shift both clock ports carry the 100 MHz tester clock in phase (`shift_clk`).

The chip's clock tree must allow for the block's own insertion delay. The latencies below are the mean arrival at the block's registers from the clock port, as sign-off measured them.

===============================  ========  ========  ========
Clock (mode)                     SS (ps)   TT (ps)   FF (ps)
===============================  ========  ========  ========
`clk` (func)                     365.1     273.3     222.9
`hclk` (func)                    338.4     252.1     202.6
`shift_clk` (shift)              363.2     271.8     221.5
===============================  ========  ========  ========

Every clock check of sign-off passed. The `clk` port register furthest from the mean (`keys[0].u_key.lookup_pc[16]`) is clocked 47.3 ps after it at SS, where 62.5 ps is allowed, and every `hclk` port register is within 12.7 ps of its mean, where 125 ps is allowed. The worst clock-pin slew at TT is 32.6 ps against 60 ps. The `hclk` tree reaches its registers 20.3 to 26.7 ps before the `clk` tree, which shift mode times as one clock.

Resets
------

Both resets are active low and may be asserted alone or together, at any time.

===========  =====================  =============================================================
Reset        Minimum assertion      Timing
===========  =====================  =============================================================
`rst_n`      2 `clk` cycles         asserted asynchronously and released through the block's own
                                    synchroniser and a registered copy in each unit after three
                                    `clk` edges. Its paths are bounded to
                                    one core period (1,250 ps) without clock latency and have no
                                    hold check. The core ports stay not ready until the table
                                    clear ends, at most 264 cycles after `rst_n` rises.
`hresetn`    2 `hclk` cycles        asserted asynchronously and released synchronously to `hclk`
                                    by the fabric. It is timed as an AHB-Lite input. The minimum
                                    holds because every crossing into a handshake synchroniser,
                                    in either direction, is bounded to 400 ps (Zephyr-ITP
                                    interface, section Resets).
===========  =====================  =============================================================

Both resets are held inactive during scan shift, because a reset would clear the chains under the tester.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers, and every minimum input and output delay is zero. Each input is budgeted for a `BUFx4_ASAP7_75t_L` driver and each output for a 10 fF load. Every output leaves a register, and the readies pass only through a gate with the reset state.

The slacks are the worst port paths of each interface in sign-off's timing of mode func, setup at SS and hold at FF. Every port budget was met at every corner.

=====================  =========  =========  ==========  ==========  ===========  ===========
Interface              Input      Output     Input       Input       Output       Output
                       delay      delay      setup (ps)  hold (ps)   setup (ps)   hold (ps)
=====================  =========  =========  ==========  ==========  ===========  ===========
fetch request          500 ps     560 ps     155.9       10.5        392.6        107.6
prediction             680 ps     560 ps     17.2        18.9        273.6        58.0
resolve                680 ps     560 ps     130.0       10.2        338.2        129.3
retire update          625 ps     560 ps     89.3        10.3        261.1        120.8
AHB-Lite               1,250 ps   1,250 ps   358.1       27.8        843.3        94.8
`hresetn`              1,250 ps   none       559.3       77.3        none         none
scan (mode func)       680 ps     560 ps     265.9       4.6         not timed    not timed
=====================  =========  =========  ==========  ==========  ===========  ===========

The tightest input is `pred_ready`, which reaches the enables of the prediction queue's clock gates. `rst_n` met its 1,250 ps bound with 1,178.5 ps of recovery slack at SS. The readies of the fetch, resolve and retire ports and `pred_valid` leave through a gate on the ready reset synchroniser, which `rst_n` sets asynchronously, so they fall at once when `rst_n` falls. That synchroniser drives only those gates and the accept logic behind them.

In scan shift (mode `shift`) every port has a budget of 4 ns at 100 MHz, and every port met it at every corner. The least setup slack was 5,080.5 ps (`haddr[6]` at SS). The least hold slacks were 9.9 ps on an input (`resolve_pc[15]` at FF), 4.2 ps on a scan input (`scan_in[3]` at FF) and 58.3 ps on an output (`pred_target[21]` at FF).

Supplies, power and IR drop
---------------------------

The supply pins are the block's M9 straps, which run the full height of the core.

=====  ======  =====  ======  ============  ==========  ==================================
Pin    Use     Layer  Straps  Width (um)    Pitch (um)  Left edges (um)
=====  ======  =====  ======  ============  ==========  ==================================
`VDD`  power   M9     6       1.6           21.6        8.56 to 116.56, y 2.151 to 205.209
`VSS`  ground  M9     7       1.6           21.6        5.36 to 134.96, y 2.151 to 205.209
=====  ======  =====  ======  ============  ==========  ==================================

Sign-off measured 82.00 mW at TT on the bench's workload run (11,957.2 ns in mode func, 980.5 nJ), with activity from a simulation without cell delays, so glitch power is left out. The groups are sign-off's own. The SRAM figures are estimates. Sign-off counts what the macros' Liberty states and adds the specification's fixed figure per macro (2.0 mW for each `fakeram_256x64`, 1.2 mW for each `fakeram7_128x64`).

=======================================  ==========  ======
Group                                    Power (mW)  Share
=======================================  ==========  ======
SRAM macros, from their Liberty          37.13       45.3%
SRAM macros, fixed figure per macro      30.40       37.1%
clock network                            3.90        4.8%
registers                                4.62        5.6%
combinational logic                      5.95        7.3%
total                                    82.00       100%
=======================================  ==========  ======

Of the Liberty figure, the fourteen 256 x 64 macros take 32.44 mW and the two 128 x 64 macros 4.69 mW. The clock network is the tree's 1,068 buffers, 33 delay buffers and 73 clock gates.

The static IR drop, with ideal supplies on the M9 pin shapes of each net (six of `VDD`, seven of `VSS`), was 5.52 mV (0.79%) on `VDD` and 5.38 mV (0.77%) on `VSS`, both worst at the history bank's SRAM (`u_checkpoint.u_history_bank.u_sram`), against the limit of 2%. The chip's own drop from its bumps to these straps comes on top.

Scan
----

=====================  =====================================================================
Item                   Value
=====================  =====================================================================
chains                 8, from `scan_in[k]` to `scan_out[k]`, of 965 or 966 scan flops
                       (7,723 in all)
enable                 `scan_en`, high for the whole shift, low in functional operation
outputs                `scan_out[k]` is the chain's last flop gated by `scan_en`, so it is
                       low in functional operation
lockup latch           one (`scan_lockup_0`), where a chain passes from the `clk` flops to
                       the `hclk` flops
shift clock            100 MHz on `clk` and `hclk` in phase, both resets inactive
=====================  =====================================================================

The chains are ordered by clock leaf after the clock tree is built, and no chain ends on the first stage of a synchroniser. The scan shift check of `make signoff` shifted all eight chains of the final netlist with every bit known and right at each `scan_out`.

Cell mix
--------

SLVT cells were 9.6% of the standard cells after routing (4,345 of 45,350, with the 4,287 taps and endcaps counted and fill left out), against a limit of 32%.

Views
-----

`make views`, run after `make signoff`, writes the views into `build/views/` and then checks each one. It takes the release database (`build/itp/final.odb`) and sign-off's SPEF of each corner, and it fails when an input or a view is missing or when a check fails. `make check-views` repeats the checks alone. The build, technology, sign-off and output folders can be moved with `BUILD_DIR`, `TECH_DIR`, `SIGNOFF_DIR` and `VIEWS_DIR`.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - Made from
     - Checked against
   * - `itp.gds`
     - a copy of the finished block's GDS
     - the hash that sign-off recorded for its GDS
   * - `itp.lef`
     - `write_abstract_lef` on the release database, with M1 to M7 blocked over the outline, the M8 straps kept and M9 left to the supply pins
     - its size against the die, its signal pins and directions against the netlist's ports, one power and one ground pin on M9 only, M1 to M7 blocked over the outline, M8 straps present and no obstruction on M9
   * - `itp_SS.lib`, `itp_TT.lib`, `itp_FF.lib`
     - `write_timing_model` in one session per corner, from the database, that corner's sign-off SPEF and the SDC of mode func without `set_driving_cell`
     - read back in OpenSTA as library `itp_SS` (and so on), pins and directions against the netlist's ports, voltage and temperature against the kit's flops at that corner, and every clock-to-output arc slower at SS than at TT and at TT than at FF
   * - `itp.v`
     - a copy of the final netlist, without taps and fill
     - linked against the kit's Liberty at each corner
   * - `itp_SS.spef`, `itp_TT.spef`, `itp_FF.spef`
     - copies of sign-off's extraction
     - read on the netlist at each corner, with every driver that has a load annotated
   * - `itp_func.sdc`, `itp_shift.sdc`
     - copies of the SDC files that the sign-off configuration names for each mode
     - byte for byte against the committed file and the hash that sign-off recorded for it

The views of the release block were made and checked by `make views` after its sign-off, and all 30 checks passed. The negative case (`bash tests/cases/views_broken.sh`, after `make views`) breaks a copy of the views in seven ways and passes only when every check fails as it must. It was not run on the views of this block.

Notes on the views:

- The abstract's M1 to M7 obstruction is written by the flow, because `write_abstract_lef` in OpenROAD 26Q2 takes only `-bloat_factor` and `-bloat_occupied_layers`. Its plain shapes leave gaps in the signal layers, and its bloated form covers M8 and M9 as well and stops short of the east edge (by a distance not measured on this block).
- The models carry no input driver. With the SDC's `BUFx4_ASAP7_75t_L` driver left in, every clock-to-output arc of the FF model comes out longer (by an amount not measured on this block), which the chip would read as hold margin on the paths that the block launches. The chip times the block's inputs with its own drivers.
- The models are of mode func with `scan_en` held low, so `scan_in`, `scan_out` and `scan_en` carry no arcs. 269 outputs have a clock-to-output arc. Scan shift at the chip is timed on the netlist and SPEF with the SDC of mode shift.
- The supply pins appear in the models as inputs without arcs or capacitance.
- The models keep a combinational arc from `hresetn` to `hreadyout`, which the SDC cuts because the release of `hresetn` leaves `hreadyout` at its reset value.
- ASAP7 has one extraction rules set, so the three SPEF files are the same.
- The SDC files source the sign-off's port budget helper (`/opt/signoff/sdc.tcl`), which sets each budget against the register nearest the mean clock arrival, and they name the pins of the block's synchronisers. They serve the block's own flat timing, not the chip's constraints.

Protocol notes
--------------

The core must keep three rules that the block relies on. It presents every predicted request on the retire port in program order. It never retires a slot that it has discarded. It judges a prediction that transfers in the cycle of a resolve, or the cycle after it, by `pred_ckpt`, because such a prediction can belong to a slot that the resolve has freed. The interface specification gives the full protocol.
