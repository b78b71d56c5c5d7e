# Bank pin spans, shared by the bank and the sampling partition

# Responses, in this order, over the last um of the bank's east edge toward its
# north end; the sampling column places each copy's group level with it
set bank_response_order {rsp_valid rsp_ok rsp_sx* grd_valid grd_ok grd_x* grd_y* grd_z*}
set bank_response_span 6.0

# Requests, write data, clock, reset and scan over the first um from the south end,
# next to the top's middle channel
set bank_request_span 16.0
