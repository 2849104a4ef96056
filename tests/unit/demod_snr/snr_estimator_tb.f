rtl/demod/snr_estimator.sv
tests/unit/demod_snr/snr_estimator_tb.sv
