/\\u_core_reset\.\(first\|second\)_stage\$_DFF_PN0_ /,/;$/ s/\.RESETN([^)]*)/.RESETN(1'b1)/
