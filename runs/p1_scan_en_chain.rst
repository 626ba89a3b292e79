p1: first full placement, scan_en as a buffer chain
===================================================

The first placement of the whole design (commit 2836da8) missed setup on four clocks, each by about
a full period or more:

.. code-block:: text

   clock          WNS ps       TNS ps    failing
   clk_core      -1067.5   -1526163.2       3787
   clk_cfg        -475.5     -90154.5        382
   clk_hdmi          0.0          0.0          0
   clk_sdi       -1141.9    -387975.4        551
   clk_pass       -197.3     -32988.9        330

Every one of the worst paths started at the ``scan_en`` port. In the flow SDC ``scan_en`` is left
free so that hold repair sees the shift paths of gated registers, and it is bounded by a 2,000 ps
maximum delay. Timing-driven placement had built its net to the 10,900 scan flops as one chain of
about 40 ``BUFx16f`` buffers, each driving 20 to 30 loads and the next buffer:

.. code-block:: text

     1    0.7   15.2    1.5  446.0 v scan_en (in)
    22   29.7  140.9   77.6  523.5 v input7320/Y (BUFx2_ASAP7_75t_L)
    31   37.6   43.7   92.3  615.9 v wire1035/Y (BUFx16f_ASAP7_75t_R)
    28   36.2   38.0   59.3  675.1 v load_slew1034/Y (BUFx16f_ASAP7_75t_R)
   ...
    26   31.3   33.1   57.9 2986.0 v load_slew803/Y (BUFx16f_ASAP7_75t_R)
                33.4    1.6 2987.6 v g_link[3].u_link_framer.out_store[108]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                            -1067.5   slack (VIOLATED)

The fix (commit 28fd705) stitches the chains and builds a buffer tree for ``scan_en`` by location
before timing-driven placement, so placement and repair start from a tree. Run p3 shows the result.
