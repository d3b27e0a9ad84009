# The SE pin of the netlist's first scan flop held low, and the rest of the netlist unchanged
/^ *SDFH/,/;$/{
  /\.SE(/{
    s/\.SE([^)]*)/.SE(1'b0)/
    :rest
    n
    b rest
  }
}
