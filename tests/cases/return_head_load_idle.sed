s/assign head_load = head_free \&\& (second_valid || incoming);/assign head_load = head_free;/
