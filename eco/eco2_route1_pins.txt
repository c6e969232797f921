lanes\[2\].decode_lane.current_index\[1\]$_DFFE_PP_/SI
lanes\[6\].decode_lane.result_coefficients\[79\]$_DFFE_PP_/SE
lanes\[0\].decode_lane.next_data\[6\]$_DFFE_PP_/SI
lanes\[11\].decode_lane.next_data\[49\]$_DFFE_PP_/SE
segment_aligner.beat\[4\].held\[37\]$_DFF_P_/SI
burst_buffer.read_register\[136\]$_SDFF_PP0_/SI
