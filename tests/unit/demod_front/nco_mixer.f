rtl/demod/nco_mixer.sv
tests/unit/demod_front/nco_mixer_tb.sv
