# 500 fF to ground on the first grounded node of one net (awk -v net=NAME),
# far above the largest load index of any standard cell

BEGIN {
  added_farads = 500e-15
  CONVFMT = "%.9g"
  scale["PF"] = 1e-12
  scale["FF"] = 1e-15
  scale["F"] = 1
}

/^\*C_UNIT / {
  unit = $2 * scale[toupper($3)]
}

/^\*NAME_MAP/ { in_map = 1 }
/^\*(PORTS|D_NET)/ { in_map = 0 }
in_map && $2 == net { id = $1 }

# total and one ground capacitance of the net
/^\*D_NET / {
  in_net = ((id != "" && $2 == id) || $2 == net)
  if (in_net) {
    $3 = $3 + added_farads / unit
  }
}
in_net && /^\*CAP/ { in_cap = 1 }
in_net && /^\*(RES|END)/ { in_cap = 0 }
in_net && in_cap && !done && NF == 3 && $1 ~ /^[0-9]+$/ {
  $3 = $3 + added_farads / unit
  done = 1
}

{ print }

END {
  if (!unit || !done) {
    print "table_range_bad.awk: no ground capacitance of net " net " changed" > "/dev/stderr"
    exit 1
  }
}
