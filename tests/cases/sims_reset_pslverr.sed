/^ *apb_pslverr <= 1'b0;$/d
