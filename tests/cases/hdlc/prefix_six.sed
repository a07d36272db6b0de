s/^  assign prefix = .*/  assign prefix = 3'd6;/
