/^  PIN reg_ack$/,/^  END reg_ack$/d
