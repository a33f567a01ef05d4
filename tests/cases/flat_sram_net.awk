# Top SPEF without the net that bit 3 of the first histogram SRAM's read
# data drives, so a net of a cell that has only a Liberty view has no
# parasitics
BEGIN { macro = "g_bank[0].u_bank.u_sram.u_macro"; pin = "rd_out[3]" }

# Name map entries are escaped, as in g_bank\[0\]\.u_bank
/^\*NAME_MAP/ { in_map = 1 }
/^\*D_NET/ { in_map = 0 }
in_map && /^\*[0-9]+ / {
  name = $2
  gsub(/\\/, "", name)
  if (name == macro) {
    id = $1
  }
}

# Each net is held until its end and left out if the SRAM pin drives it.
/^\*D_NET/ { held = 1; count = 0; driven = 0 }
held {
  lines[++count] = $0
  if ($1 == "*I" && $2 == id ":" pin && $3 == "O") {
    driven = 1
  }
  if ($0 == "*END") {
    if (driven) {
      dropped++
    } else {
      for (i = 1; i <= count; i++) {
        print lines[i]
      }
    }
    held = 0
  }
  next
}
{ print }

END {
  if (id == "" || dropped != 1) {
    print "flat_sram_net: " macro "/" pin " or its net not found" > "/dev/stderr"
    exit 1
  }
}
