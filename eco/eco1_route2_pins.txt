lanes\[0\].decode_lane.next_data\[6\]$_DFFE_PP_/SI
lanes\[11\].decode_lane.next_data\[49\]$_DFFE_PP_/SE
