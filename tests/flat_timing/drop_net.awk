# NAME MAP
/^\*NAME_MAP/ { names = 1 }
/^\*(PORTS|D_NET)/ { names = 0 }
names && /^\*[0-9]+ / { name[$1] = $2 }

# NETS
# Each section is held until its *END. The first one that joins a cell's output to a cell's input
# is left out of the copy, and its net name is printed.
/^\*D_NET / { section = $0 "\n"; id = $2; next }
section != "" {
    section = section $0 "\n"
    if ($1 == "*I" && $3 == "O" && $5 != "acu_slice") driver = 1
    if ($1 == "*I" && $3 == "I" && $5 != "acu_slice") load = 1
    if ($1 == "*P") port = 1
    if ($1 != "*END") next
    if (!dropped && driver && load && !port) {
        dropped = name[id]
    } else {
        printf "%s", section > out
    }
    section = ""; driver = load = port = 0
    next
}
{ print > out }

END {
    if (!dropped) exit 1
    print dropped
}
