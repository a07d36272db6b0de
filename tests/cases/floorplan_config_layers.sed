# expect: settings: signal layers met1-met5
s/^set signal_layers .*/set signal_layers met1-met5/
