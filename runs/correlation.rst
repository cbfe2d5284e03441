Correlation of the flow's estimates with sign-off
=================================================

The release build of commit bd28596 (seven tables) was measured against its own
sign-off. The routed block is ``final.odb``, which is the layout that sign-off
extracted, and the parasitics are the sign-off SPEF at SS, extracted by OpenRCX
with the kit's ``rcx_patterns.rules``. ASAP7 has one rules set, so the SS, FF
and TT SPEF files are the same.

Per-layer RC
------------

``scripts/measure_layer_rc.py`` takes every routed signal net of the block.
Clock nets (signal type CLOCK, or any net on a clock pin) and supplies are left
out, which leaves 44,977 nets. Each net's centre-line length per layer and its
via count per cut layer are read from its odb wire. Its total resistance (the
sum of its SPEF resistors) and its total capacitance (ground and coupling, as
in the ``*D_NET`` line) are read from the SPEF.

The extracted R and C per um of each layer are fitted by least squares over
the nets, with net total against per-layer length. Vias are taken apart: their
resistance, which is the same in the set-up as in the extraction (17.2, 11.8,
8.2 and 6.3 ohm by cut layer), is subtracted from each net's R, and one
capacitance per via is fitted beside the layers (0.0032 fF). Each net's row is
divided by the square root of its length, so on a single layer the fit is the
length-weighted mean of the nets' R and C per um. The resistance fit leaves
0.5% of the net total unexplained and the capacitance fit 9.9%, because
coupling depends on the neighbours.

The ratio is extracted over set-up. The factor is what the set-up should apply
to its ``set_layer_rc`` value, and it is never below 1, so a layer whose
set-up is pessimistic keeps its value. M1 carries no routed signal length (pins
are reached by V1 from the wires above), so it has no figure.

=====  ==========  ===========  ===========  ===========  ===========  =======  =======  ========  ========
Layer  Length      Set-up R     Set-up C     OpenRCX R    OpenRCX C    R ratio  C ratio  R factor  C factor
       (um)        (ohm/um)     (fF/um)      (ohm/um)     (fF/um)
=====  ==========  ===========  ===========  ===========  ===========  =======  =======  ========  ========
M1     0           70.42        0.0000       not used     not used     n/a      n/a      1         1
M2     63,374      46.23        0.1845       31.65        0.1709       0.685    0.926    1         1
M3     164,469     36.33        0.1540       31.82        0.1711       0.876    1.111    1         1.111
M4     65,597      20.31        0.1894       18.48        0.1942       0.910    1.025    1         1.025
M5     95,855      19.30        0.1716       19.08        0.1911       0.988    1.114    1         1.114
M6     63,817      11.86        0.1761       11.90        0.1653       1.003    0.939    1.003     1
M7     34,263      12.53        0.1470       12.61        0.1829       1.006    1.244    1.006     1.244
=====  ==========  ===========  ===========  ===========  ===========  =======  =======  ========  ========

As a cross-check, nets that lie at least 90% on one layer give, after the
fitted share of their other layers is taken off:

=====  ====  ===========  ===========
Layer  Nets  R (ohm/um)   C (fF/um)
=====  ====  ===========  ===========
M2     2214  30.87        0.1765
M3     4563  31.57        0.1692
M4     256   18.29        0.1799
M5     280   19.09        0.1964
M6     107   11.97        0.1728
M7     69    12.58        0.1843
=====  ====  ===========  ===========

The resistances agree within 3%. The capacitances of these nets differ from
the fit by up to 7% (M4), because a net that stays on one layer sits in a
different neighbourhood from the average net. The fit over every net is the
figure that the factors use.

The set-up's ``set_wire_rc`` lines were compared with the length-weighted mean
of the fitted layers (23.53 ohm/um and 0.1782 fF/um). The signal line (32.32
ohm/um and 0.1733 fF/um) is 37% high in R and 2.7% low in C. The clock line
(51.40 ohm/um and 0.1445 fF/um) covers the clock layers M4 to M7, and clock
nets were not measured.

Even with the factors applied, the correlation_rc target is missed on M2 R
(set-up 46% above OpenRCX) and M3 R (14% above). The kit's ``setRC.tcl``
values are pessimistic on these layers, and a factor below 1 is not applied.

The figures come from this command, and ``scripts/check_correlation_rc.py``
prints the same fit as deviations of the set-up from OpenRCX:

.. code-block:: sh

   BUILD=/var/cache/itp-release/build taskset -c 13-14 \
     openroad -python -exit scripts/measure_layer_rc.py

Checks after sign-off
---------------------

``make signoff`` runs four checks after the sign-off command. Each one reads
the build folder named by ``BUILD`` (``build`` by default), times the saved
stage databases itself, so the flow is unchanged, and keeps its timing in
``build/checks/stage``. A check that cannot read or time its inputs fails.

==================  ===============================  =====================================
Key                 Target                           Script
==================  ===============================  =====================================
correlation_rc      every used layer within 10%      ``scripts/check_correlation_rc.py``
correlation_paths   1,000 worst paths within 5%      ``scripts/check_correlation_paths.py``
stage_slack_cts     200 worst endpoints within 30 ps ``scripts/check_stage_slack.py``
stage_new_failures  none                             ``scripts/check_stage_new_failures.py``
==================  ===============================  =====================================

The signed-off side of every check is ``final.odb`` with the sign-off SPEF of
one corner, the SDC of the mode and clocks propagated, in a session with that
corner's Liberty only. Sign-off reads its own rewritten copy of the sequential
views, in which the clock gates lose the scan-enable condition of their arcs,
and the checks read that copy too. Without it, 10,082 endpoints behind the
clock gates are not timed in shift. With it, the checks' slack equals sign-off's
own at every endpoint within 0.001 ps, in both modes at SS and FF.

Results on the release build
----------------------------

The checks ran on the release build of commit bd28596 with the scripts of
commit 466207c, from an empty output folder. Every one misses its target.

==================  ========================================================  ======
Key                 Figure                                                    Result
==================  ========================================================  ======
correlation_rc      M2 R +46.08%, M3 R +14.17%, M7 C -19.60%, M5 C -10.22%,   miss
                    M3 C -10.01% (set-up against OpenRCX)
correlation_paths   55 of 1,000 paths beyond 5%, largest +10.7%, mean -1.4%  miss
stage_slack_cts     295 of 400 endpoints beyond 30 ps, largest +100.8 ps      miss
stage_new_failures  321 endpoints                                             miss
==================  ========================================================  ======

Path delays
~~~~~~~~~~~

The estimate side loads ``global_route.odb`` with both corners, routes it
again with the stage's own layers and adjustment, and times it on
``estimate_parasitics -global_routing``, as ``flow/global_route.tcl`` does at
its end. It takes the 1,000 worst setup paths at SS in func, one for each
endpoint. The extracted side times the worst path between the same startpoint
and endpoint. The path delay runs from the startpoint (register output or
input port) to the endpoint, so the clock network and the launching
register's clock-to-output arc are not in it. The deviation is the estimate
over the extracted delay, minus 1.

The estimate is 1.4% short on average. Of the 55 paths beyond 5%, 36 are
short on the estimate and 19 long, and 36 start at two registers
(``table_index[71]$_DFF_P_`` 24 times, ``u_retire.head[1]$_SDFFE_PP0P_`` 12
times). The largest deviations are these::

   keys[0].u_key.reset$_DFF_PN1_/QN -> fetch_ready[0]: estimate 532.4 ps, extracted 480.9 ps, +10.7%
   pred_ready -> u_pred_queue.entry[0].u_gate.u_cell/ENA: estimate 221.9 ps, extracted 201.0 ps, +10.4%
   keys[0].u_key.stack_pointer[3]$_SDFFE_PP0P_/QN -> keys[0].u_key.stack_fold[8]$_SDFF_PP0_/D: estimate 1087.0 ps, extracted 1168.8 ps, -7.0%

The routes of a fresh session are not exactly the flow's. Its worst setup
slack on the estimate is -18.8 ps, where the stage's report gives -12.5 ps.

Endpoint slack after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree side loads ``clock_tree.odb`` with both corners and the stage's
clock wire RC (M4), and reads back the stage's global-route SPEF files over
the placement estimate. Repair changed 2,297 nets after those files were
written, and their annotations would time the old routes, so
``scripts/check_stage_annotations.py`` keeps only the 39,530 nets whose pins
still match. Setup is taken at SS and hold at FF, in func. The 200 worst
endpoints of each at the clock tree are compared with their signed-off slack.

==============  =============  =====================  ==============  ===========
Check           Beyond 30 ps   Largest change (ps)    Mean (ps)       Not timed
==============  =============  =====================  ==============  ===========
setup at SS     160 of 200     +100.8                 -44.5           0
hold at FF      135 of 200     +81.2                  +33.6           0
==============  =============  =====================  ==============  ===========

Setup lost 44 ps on average between the clock tree and sign-off, and hold
gained 34 ps. The global-route stage repairs setup and hold again in between,
which accounts for part of the change. The largest changes are these::

   fetch_ready[0]                       clock tree -57.9  sign-off   42.9  +100.8 ps
   index_fold[72]$_SDFF_PP0_/D          clock tree  54.3  sign-off  -40.4   -94.8 ps
   checkpoint_slot[3]$_SDFFE_PP0P_/D    clock tree -53.2  sign-off   28.0   +81.2 ps

This re-timing does not reproduce the stage's own figures. Its worst setup
slack is -57.9 ps (TNS -96.9 ps), where the stage logged -52.6 ps (TNS
-99.5 ps). Its worst hold slack over both corners is -58.2 ps, where the
stage logged +8.0 ps. The stage's session holds parasitics from its repair
that the database does not keep. The other ways that were tried (the stage's
SPEF files read whole, the placement estimate alone, a fresh global route)
give a worst hold slack between -42 and -17 ps, so none of them matches
either.

New failures since the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An endpoint counts when it fails at sign-off and had no negative slack at the
clock tree, or was not timed there.

=================  ===================  ===================================
Mode and check     Fail at sign-off     Of them clean at the clock tree
=================  ===================  ===================================
func setup at SS   276                  276
func hold at FF    22                   22
shift setup at SS  0                    0
shift hold at FF   249                  23 (none of them timed there)
=================  ===================  ===================================

The 23 in shift are registers behind clock gates. With the kit's views, which
the flow reads, only 7,651 of the 17,733 hold endpoints are timed in shift, so
the flow never sees the hold of the others. The worst new
failure in func is ``keys[0].u_key.stack_fold[8]$_SDFF_PP0_/D`` at -71.4 ps,
with +13.8 ps at the clock tree.

Negative cases
--------------

CI runs each negative case on the release build (``ROUTED_BUILD`` in
``.ci/run``), because CI itself stops at global placement.

================================  ============================================================
Case                              Broken input and what must happen
================================  ============================================================
``check_correlation_rc_fails``    the first layer whose C is within the limit gets 1.5 times
                                  its set-up C, and the check must report it over
``check_correlation_paths_fails`` the SS SPEF with twice its R and C, and the check must fail
                                  with a larger mean deviation than on the real SPEF (200 paths)
``check_stage_fails``             the same broken SPEF, and both stage checks must fail with
                                  more setup misses at SS than on the real SPEF
================================  ============================================================

Open points
-----------

The clock-tree side is a re-timing of the saved database, and its hold slack
is far from the stage's own. The exact figure needs a flow change:
``flow/clock_tree.tcl`` would write every endpoint's setup slack at SS and
hold slack at FF, in both modes, before ``write_db``, and the stage checks
would read that file instead.

The path delay leaves out the launching register's clock-to-output delay,
because the timer's path points start at its output pin.

Even after the calibration factors, the set-up's R stays 46% above OpenRCX on
M2 and 14% above on M3, so correlation_rc will still miss.
