Hold buffers after global routing
=================================

The repair after global routing upsized 3,290 cells for a -9.5 ps setup miss
that routing later turns into about +50 ps, and added 924 hold buffers. Two
changes were tried.

================================================  ==========  ============  ========  ==========
Run                                               Resized     Hold buffers  Overflow  Final hold
================================================  ==========  ============  ========  ==========
setup margin -20 ps after global routing          1,857       1,010         \-        \-
hold margin 10 ps after the tree, 5 ps after GRT  \-          973           4         +4.7 ps
================================================  ==========  ============  ========  ==========

The negative setup margin saved nothing and was dropped. The split hold
margins were kept. Only 5 endpoints were under 5 ps before the last repair,
yet it still padded 973 ends that met narrowly. The flow's final hold at FF is
+4.7 ps (``u_regs/read_index[8]/D``), which is thin against the sign-off
re-extraction.
