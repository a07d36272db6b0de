s/^  assign new_certified = complete && reach\[3\];/  assign new_certified = complete;/
