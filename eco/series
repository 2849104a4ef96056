snr_lock_rtl.patch
