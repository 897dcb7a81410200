# scan flops before the grid
# scan_replace crashes on this kit once the power grid exists, so it runs here.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
