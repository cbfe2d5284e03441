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

The figures come from this command:

.. code-block:: sh

   BUILD=/var/cache/itp-release/build taskset -c 13-14 \
     openroad -python -exit scripts/measure_layer_rc.py
