..
   ===========================================================================
   r28_read_908.rst
   Release 2.0's routed levels timed at 908 ps
   ===========================================================================

##############################################
R28: release 2.0's routed levels at 908 ps
##############################################

Release 2.1 runs ``clk`` at 908 ps. Before any fix, release 2.0's routed
levels (the clean build of ``a34f9ab`` from R27) were timed against this
checkout's constraints at 908 ps, at SS, in ``func`` and ``mbist``, with the
flow's extraction of the routed DEF (``make path-groups
PATH_GROUPS_BUILD=<R27 build>``), and flat (``make flat-timing
FLAT_MODES="func mbist"`` on the same layouts). The scan ports are timed at
40% of 908 ps, 363 ps, in both runs. Every setup endpoint under the goal of
30 ps is listed, grouped by the unit of its start and end point. The
``mbist`` tables equal the ``func`` tables line for line.

1. Top
======

The top has 26 endpoints below 0 ps and 155 below the goal. Its worst is
-48.0 ps.

.. code-block:: text

   acl_top, func, SS, under 30 ps
   ------------------------------

   155 endpoints below 30 ps, of 155 read.

   ============================  ============================  =========  =========  ============================================================
   Start                         End                           Endpoints  Worst ps   End registers
   ============================  ============================  =========  =========  ============================================================
   port in_valid                 u_ingress                     8          -48.0      credits_used (5), expected_beat (1), queue_used (1), ...
   port rst_n                    u_result_buffer               2          -38.3      u_port_reset_sync/stages (2)
   u_rule_manager                u_rule_manager                15         -29.9      u_descriptor_ram/u_ram (5), u_translator/range_high (3), source_index (2), ...
   port in_data                  u_ingress                     40         -28.2      beat (37), queue_used (2), expected_beat (1)
   u_rule_manager                u_result_merge                7          -19.2      answers_held (2), answers_unmarked (2), answers (2), ...
   top                           port scan_out                 1          -11.7      scan_out (1)
   port out_ready                u_result_buffer               51         -10.3      out_action (21), out_tag (11), out_index (6), ...
   u_result_buffer               u_result_buffer               11         -8.9       out_action (9), out_index (2)
   u_result_buffer               port out_action               12         -6.1       out_action (12)
   u_result_buffer               port out_tag                  5          15.8       out_tag (5)
   u_result_buffer               port out_index                2          17.0       out_index (2)
   u_result_buffer               port out_kind                 1          22.2       out_kind (1)
   ============================  ============================  =========  =========  ============================================================

The plan expected the ingress counts from ``in_valid`` and the opcode
(-48.0 ps here), ``out_ready`` into the result buffer's output registers
(-10.3 ps) and the ``scan_out`` pins (-11.7 ps). Three more groups are
under 0 ps:

- ``rst_n`` into the result buffer's port reset synchronizer, -38.3 ps
  against the bound of 908 ps. The wire crosses the die through 30 repair
  buffers (946.3 ps), which the flow's bound of 2,000 ps allowed.
- The rule manager's queue head into the descriptor RAM's ``ce_in``
  (-22.3 ps in this path report, 835 ps of logic and wire) and into the
  result merge (-19.2 ps). These paths had about +70 ps at 1000 ps, so the
  flow had not worked on them.
- The ingress register ``beat`` from ``in_data`` (-28.2 ps in the group,
  -3.1 ps on the bit reported), whose paths carry the load enable and
  about four hold cells a bit.

2. Slice and flat timing
========================

The slice has no endpoint under 30 ps at 908 ps: its worst is +63.4 ps.
Sign-off's worst slice path at 1000 ps (R27) runs from ``scan_in[2]`` into
a scan input in ``func`` (+122.2 ps). With the scan ports at 40% of the
period its input delay drops by 37 ps with the period, so the slice keeps
its margin, and the plan's +30.2 ps (its R27 slack less 92 ps) does not
apply.

Flat timing, on the same layouts, gave these figures.

=================  ==========  ==========
Mode, corner       Setup ps    Hold ps
=================  ==========  ==========
func, SS           -49.4       +34.0
func, FF           +173.0      +13.6
mbist, SS          -49.4       +34.0
mbist, FF          +173.0      +13.6
=================  ==========  ==========

The worst flat path is ``rst_n`` into the result buffer's port reset
synchronizer, not the ingress path that the plan expected to lead, at
1.1 ps below the top's own figure for it. Inside the slices flat setup is
+60.3 ps.

3. Hold cells of release 2.0
============================

The top's hold cells of release 2.0 (2,675 cells, 172.2 um2 in the flow's
count, ``make hold-groups``) are grouped below by the worst shift-mode path
through each at FF. The function-mode table puts 272 more under the
descriptor RAM's inputs, which need about 50 ps of hold at every corner.

.. code-block:: text

   acl_top, hold cells by worst shift path, FF
   -------------------------------------------

   2675 hold cells, 172.2 um2.

   ============================  ============================  =========  =========  ============================================================
   Start                         End                           Cells      Area um2   End registers
   ============================  ============================  =========  =========  ============================================================
   port in_data                  u_ingress                     497        38.3       beat (489), credits_used (7), queue_used (1)
   u_result_buffer               u_result_buffer               589        35.0       entries (582), read_pointer (5), out_action (2)
   u_rule_manager                u_rule_manager                462        28.4       u_translator/range_low (139), u_translator/range_high (96), slot_state (70), ...
   port untimed                  port untimed                  441        27.6       untimed (441)
   port scan_in                  top                           70         6.0        u_slice3 (25), u_slice2 (23), u_slice1 (22)
   u_slice_port3                 u_slice_port3                 62         3.7        key_data (17), upd_lo (15), test_fail (10), ...
   u_slice_port0                 u_slice_port0                 57         3.4        key_data (14), upd_hi (12), upd_bit (7), ...
   u_slice_port1                 u_slice_port1                 57         3.3        key_data (21), upd_lo (15), upd_hi (9), ...
   u_result_merge                u_result_merge                56         3.3        answers (32), stage_tag (16), answer_tail (2), ...
   top                           u_slice_port0                 39         2.4        test_fail (21), result_index (8), done (4), ...
   u_ingress                     u_slice_port0                 40         2.3        key_data (40)
   u_slice_port2                 u_slice_port2                 38         2.3        upd_lo (9), key_data (8), upd_hi (4), ...

Most of these paths keep far more hold slack than the goal needs: the
median hold slack at FF through a hold cell is 43.9 ps on ``in_data`` into
the ingress, 33.8 ps on the result buffer's scan hops and 49.6 ps on the
rule manager's data paths, against a repair margin of 10 ps. The cells were
placed before routing, in a session with both corners loaded and with the
flow's 15 ps early input hold. The 441 cells marked untimed lie on no
shift-mode path.

4. Rebuild of release 2.0
=========================

``make eco-release ECO_RELEASE=2.0`` was run once in this checkout's build
folder. It extracted ``a34f9ab``, built both levels in 3.3 minutes (8
threads) and left ``6_final.def`` and ``6_final.v`` of both levels
byte-identical to those of R27's release run.
