=================================================
Spine overflow and static IR drop of placement P2
=================================================

The design review asks for the spine's global-route overflow (row R12) and the top's
static drop (row R11) on the first placed top. Both were measured on the top of run P2
(commit e68288e), with ``make top-overflow`` and ``make top-ir``.

Global route
============

``flow/scripts/top_overflow.tcl`` routes the placed top globally with the flow's own
settings, signals on M2 to M7, and reads the router's congestion report. The router
cleared its overflow by its eleventh iteration::

    layer    resource     demand    usage    max_h    max_v  overflow
    M4        1827353     626352   34.28%        0        0         0
    M6        1295460     385969   29.79%        0        0         0
    Total     9650764    2425824   25.14%        0        0         0

The spine is taken from the partitions' placement (x 14.98 to 590.90 um, y 97.00 to
165.00 um). Its busiest east-west cuts:

======  =============  ==========  ===============  ========
layer   cut at x (um)  used        available        overflow
======  =============  ==========  ===============  ========
M2      365.4          1,567       1,739 (90.1%)    0
M4      336.3          1,364       1,413 (96.5%)    0
M6      352.3          1,004       1,060 (94.7%)    0
======  =============  ==========  ===============  ========

The spine routes with no overflow, but with little margin on M4 and M6, as the
specification's count of 1,223 wires against 1,239 half tracks predicted. The
heat map is ``tex_l1_congestion.png``; the partitions show as full because their
abstracts block M1 to M6.

Static IR drop
==============

``flow/scripts/top_ir.tcl`` feeds each net at the bump plan's feed points on M9 (six
5 um squares under each 16 um pad) and loads the top with 1.25 times the
specification's peak of 189 mW, 236.25 mW. Each partition enters as 20.54 mW at its
supply pin (its logic and its macros at the workload's access rates), the register
files by energy per access, and the top's cells share the rest in proportion to
report_power with the tool's default activity, because no activity file exists yet.

=====  ==========  ==============  ==================
net    worst (mV)  % of 0.63 V     limit at 1.25x
=====  ==========  ==============  ==================
VDD    15.0        2.38            2.5
VSS    12.9        2.05            2.5
=====  ==========  ==============  ==================

The worst points are the partitions' supply pins, ``u_bank7`` and ``u_bank3`` on VDD.
The map (``tex_l1_ir_map.png``) shows the drop in bands along the partitions' centre
lines, where the tool joins each partition's single current to its M6 pin stripes, so
those figures are probably pessimistic. The drop inside a partition (its 0.4% share)
is not measured at this level. The top's cells drew 38.0 mW at the default activity,
more than their 13.8 mW share of the peak, so a workload activity file may raise the
top's drop. All figures are estimates: they rest on the typical-only macro models,
placement without a clock tree, and the peak of the specification rather than a
power run.

The placed database left 16,730 supply pins of buffers added in placement without a
net. The IR script connects them before the analysis, and the flow's detailed
placement hook does so since commit aa037f7.
