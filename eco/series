# release 1.2
refresh_clamp_rtl.patch
refresh_clamp_bench.patch
survivor_tests.patch
