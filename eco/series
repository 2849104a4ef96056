snr_lock_rtl.patch
snr_lock_model.patch
snr_lock_unit_bench.patch
snr_lock_bench.patch
snr_lock_model_runs.patch
snr_lock_relock_long.patch
