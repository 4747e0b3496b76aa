# release 1.2
refresh_clamp_rtl.patch
refresh_clamp_bench.patch
survivor_tests.patch
# release 1.3
refresh_stop_bench.patch
refresh_stop_rtl.patch
