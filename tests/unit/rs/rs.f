rtl/jam_gf_mult.v
rtl/jam_gf_square.v
rtl/jam_gf_conjugate.v
rtl/jam_gf_subfield_inverse.v
rtl/jam_gf_poly_eval.v
rtl/jam_rs_encoder.v
rtl/jam_rs_decoder.v
tests/unit/rs/rs_tb.sv
