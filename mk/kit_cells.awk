# prints the modules listed in "cells" and the primitives that they use
BEGIN {
  count = split(cells, list, " ")
  for (i = 1; i <= count; i++) {
    wanted[list[i]] = 1
  }
}

/^(module|primitive) / {
  name = $2
  sub(/\(.*/, "", name)
  kind = $1
  body = ""
}

kind != "" {
  body = body $0 "\n"
}

/^endmodule/ && kind == "module" {
  if (name in wanted) {
    found[name] = 1
    modules = modules body
  }
  kind = ""
}

/^endprimitive/ && kind == "primitive" {
  if (!(name in primitives)) {
    primitives[name] = body
  }
  kind = ""
}

END {
  for (name in wanted) {
    if (!(name in found)) {
      print "kit_cells.awk: no model for " name > "/dev/stderr"
      exit 1
    }
  }
  printf "%s", modules
  for (name in primitives) {
    if (index(modules, name " (")) {
      printf "%s", primitives[name]
    }
  }
}
