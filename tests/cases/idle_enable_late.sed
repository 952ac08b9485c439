# Bad input for first-beat-test: the idle gate's enable flop follows only the
# loader's state, so a one-beat row group that meets a configuration write
# loses the edge after its acceptance.
s/^        core_enable_early <= core_request;$/        core_enable_early <= loading | pruning | draining;/
s/^    assign core_enable = core_enable_early;$/    assign core_enable = rst | wake | idx_tready | core_enable_early;/
