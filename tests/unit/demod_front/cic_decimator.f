rtl/demod/cic_decimator.sv
tests/unit/demod_front/cic_decimator_tb.sv
