+test=workload
+test=collisions
+test=resets_core
+test=resets_converter
+test=clipping
+test=frame_errors
+test=register_port
+test=align
+test=fusion
+test=estimator
+test=snapshot
+test=register_port +core_period_ns=30
