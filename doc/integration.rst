Zephyr-ITP integration notes
============================

Zephyr-ITP is delivered as one hard block (`itp`) of 146.88 um by 218.16 um, with its GDS, an abstract LEF, Liberty timing models at SS, TT and FF, the netlist, SPEF at each corner and the SDC of both modes. The block is placed once per core, with its long west edge facing the fetch unit.

Every figure in this document was measured on the release build of commit bd28596, which has seven tagged tables (the release run record, "Release run: clean checkout to sign-off"). That build is not signed off: its sign-off run ended in SIGNOFF FAIL on setup at SS, hold at FF and in scan shift, slew, clock-pin slew and port-register skew, and 14 M4 spacing faults. The figures will be replaced by those of the six-table release build once it has been made and signed off, and they must not be used for the chip's own budgets before then.

Pins
----

Signal pins are on M4 and M6 on the west edge and on M5 and M7 on the north and south edges. No pin is on the east edge. The spans below are the pin positions in the final DEF, measured from the block's lower left corner.

=====================================  =====  ======  ====================  ======================
Interface                              Bits   Edge    Layers (bits)         Span (um)
=====================================  =====  ======  ====================  ======================
`clk`, `rst_n`                         2      west    M4                    y 145.3 to 145.4
fetch request (`fetch_*`)              52     west    M4                    y 145.5 to 150.4
prediction (`pred_*`)                  259    west    M4 (205), M6 (54)     y 72.7 to 143.7
resolve (`resolve_*`)                  104    west    M4 (83), M6 (21)      y 13.5 to 72.6
retire update (`retire_*`)             255    south   M5 (235), M7 (20)     x 0.7 to 135.0
AHB-Lite with `hclk` and `hresetn`     88     north   M5 (52), M7 (36)      x 85.8 to 146.1
scan (`scan_*`)                        17     north   M5 (10), M7 (7)       x 7.5 to 136.8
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

The chip's clock tree must allow for the block's own insertion delay. The latencies below are the mean arrival at the block's registers from the clock port, as sign-off measured them on the release build of bd28596.

===============================  ========  ========  ========
Clock (mode)                     SS (ps)   TT (ps)   FF (ps)
===============================  ========  ========  ========
`clk` (func)                     394.2     294.8     240.0
`hclk` (func)                    212.4     159.5     130.2
`shift_clk` (shift)              380.6     284.7     231.8
===============================  ========  ========  ========

On that build two clock checks failed. One port register (`pred_target[43]`) is clocked 99.1 ps before the mean at SS, where 62.5 ps is allowed, and four clock pins of the prediction queue see 76.4 ps of slew at TT against 60 ps. The `hclk` tree reaches its registers about 180 ps before the `clk` tree, which shift mode times as one clock.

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
                                    by the fabric. It is timed as an AHB-Lite input.
===========  =====================  =============================================================

Both resets are held inactive during scan shift, because a reset would clear the chains under the tester.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers, and every minimum input and output delay is zero. Each input is budgeted for a `BUFx4_ASAP7_75t_L` driver and each output for a 10 fF load. Every output leaves a register, and the readies pass only through a gate with the reset state.

The slacks are the worst port paths of each interface in sign-off's timing of mode func on the release build of bd28596, setup at SS and hold at FF. Every port budget was met at every corner.

=====================  =========  =========  ==========  ==========  ===========  ===========
Interface              Input      Output     Input       Input       Output       Output
                       delay      delay      setup (ps)  hold (ps)   setup (ps)   hold (ps)
=====================  =========  =========  ==========  ==========  ===========  ===========
fetch request          500 ps     560 ps     113.5       11.9        42.9         95.0
prediction             680 ps     560 ps     6.1         17.1        210.0        13.7
resolve                680 ps     560 ps     123.3       10.8        29.8         174.0
retire update          625 ps     560 ps     74.9        19.4        32.8         129.1
AHB-Lite               1,250 ps   1,250 ps   435.0       12.5        854.1        61.4
`hresetn`              1,250 ps   none       347.7       138.5       none         none
scan (mode func)       680 ps     560 ps     271.6       3.5         not timed    not timed
=====================  =========  =========  ==========  ==========  ===========  ===========

The tightest input is `pred_ready`, which reaches the enables of the prediction queue's clock gates. `rst_n` met its 1,250 ps bound with 1,200.6 ps of recovery slack at SS. The readies of the fetch, resolve and retire ports and `pred_valid` leave through a gate on the ready reset synchroniser, which `rst_n` sets asynchronously, so they fall at once when `rst_n` falls. That synchroniser drives only those gates and the accept logic behind them.

In scan shift (mode `shift`) every port has a budget of 4 ns at 100 MHz. The release build missed output hold there on `hrdata` and `scan_out[7]` (-32.2 ps at SS, -33.8 ps at FF) and input hold on one `scan_in` bit (-5.4 ps at SS), because of the skew between the two trees.

Supplies, power and IR drop
---------------------------

The supply pins are the block's M9 straps, which run the full height of the core.

=====  ======  =====  ======  ============  ==========  =================================
Pin    Use     Layer  Straps  Width (um)    Pitch (um)  Left edges (um)
=====  ======  =====  ======  ============  ==========  =================================
`VDD`  power   M9     7       1.6           21.6        8.56 to 138.16, y 2.151 to 216.009
`VSS`  ground  M9     7       1.6           21.6        5.36 to 134.96, y 2.151 to 216.009
=====  ======  =====  ======  ============  ==========  =================================

Sign-off measured 90.69 mW at TT on the bench's workload run (8,664.7 ns in mode func, 785.8 nJ), with activity from a simulation without cell delays, so glitch power is left out. The groups are sign-off's own. The SRAM figures are estimates. Sign-off counts what the macros' Liberty states and adds the specification's fixed figure per macro (2.0 mW for each `fakeram_256x64`, 1.2 mW for each `fakeram7_128x64`).

=======================================  ==========  ======
Group                                    Power (mW)  Share
=======================================  ==========  ======
SRAM macros, from their Liberty          41.82       46.1%
SRAM macros, fixed figure per macro      34.40       37.9%
clock network                            4.07        4.5%
registers                                4.81        5.3%
combinational logic                      5.59        6.2%
total                                    90.69       100%
=======================================  ==========  ======

Of the Liberty figure, the sixteen 256 x 64 macros take 37.18 mW and the two 128 x 64 macros 4.63 mW. The tree's 1,065 buffers, 27 delay buffers and 73 clock gates give 3.87 mW of the clock network's figure.

The static IR drop, with ideal supplies on the seven M9 pin shapes of each net, was 5.55 mV (0.79%) on `VDD` and 5.45 mV (0.78%) on `VSS`, both worst at the history bank's SRAM (`u_checkpoint.u_history_bank.u_sram`), against the limit of 2%. The chip's own drop from its bumps to these straps comes on top.

Scan
----

=====================  =====================================================================
Item                   Release build of bd28596
=====================  =====================================================================
chains                 8, from `scan_in[k]` to `scan_out[k]`, of 1,013 or 1,014 scan flops
                       (8,107 in all)
enable                 `scan_en`, high for the whole shift, low in functional operation
outputs                `scan_out[k]` is the chain's last flop gated by `scan_en`, so it is
                       low in functional operation
lockup latch           one (`scan_lockup_0`), where a chain passes from the `clk` flops to
                       the `hclk` flops
shift clock            100 MHz on `clk` and `hclk` in phase, both resets inactive
=====================  =====================================================================

The chains are ordered by clock leaf after the clock tree is built, and no chain ends on the first stage of a synchroniser. The scan shift check shifted all eight chains of the routed netlist.

Cell mix
--------

SLVT cells were 10.3% of the standard cells after routing (4,627 of 44,741, taps and fill left out), against a limit of 32%.

Views
-----

`make views`, run after `make signoff`, writes the views into `build/views/` and then checks each one. It takes the signed-off database (`build/itp/final.odb`) and sign-off's SPEF of each corner, and it fails when an input or a view is missing or when a check fails. `make check-views` repeats the checks alone. The build, technology, sign-off and output folders can be moved with `BUILD_DIR`, `TECH_DIR`, `SIGNOFF_DIR` and `VIEWS_DIR`.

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
     - `write_abstract_lef` on the signed-off database, with M1 to M7 blocked over the outline, the M8 straps kept and M9 left to the supply pins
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

The views of the release build of bd28596 were made and checked by `make views` of commit 2391078, with every check passed. The negative case (`bash tests/cases/views_broken.sh`, after `make views`) breaks a copy of the views in seven ways and passes only when every check fails as it must.

Notes on the views:

- The abstract's M1 to M7 obstruction is written by the flow, because `write_abstract_lef` in OpenROAD 26Q2 takes only `-bloat_factor` and `-bloat_occupied_layers`. Its plain shapes leave gaps in the signal layers, and its bloated form covers M8 and M9 as well and stops 0.79 um short of the east edge.
- The models carry no input driver. With the SDC's `BUFx4_ASAP7_75t_L` driver left in, every clock-to-output arc of the FF model was 20.1 to 22.3 ps longer, which the chip would read as hold margin on the paths that the block launches. The chip times the block's inputs with its own drivers.
- The models are of mode func with `scan_en` held low, so `scan_in`, `scan_out` and `scan_en` carry no arcs (296 of the 304 outputs have a clock-to-output arc). Scan shift at the chip is timed on the netlist and SPEF with the SDC of mode shift.
- The supply pins appear in the models as inputs without arcs or capacitance.
- The models keep a combinational arc from `hresetn` to `hreadyout`, which the SDC cuts because the release of `hresetn` leaves `hreadyout` at its reset value.
- ASAP7 has one extraction rules set, so the three SPEF files are the same.
- The SDC files source the sign-off's port budget helper (`/opt/signoff/sdc.tcl`), which sets each budget against the register nearest the mean clock arrival, and they name the pins of the block's synchronisers. They serve the block's own flat timing, not the chip's constraints.

Protocol notes
--------------

The core must keep three rules that the block relies on. It presents every predicted request on the retire port in program order. It never retires a slot that it has discarded. It judges a prediction that transfers in the cycle of a resolve, or the cycle after it, by `pred_ckpt`, because such a prediction can belong to a slot that the resolve has freed. The interface specification gives the full protocol.
