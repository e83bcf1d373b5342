/^ [A-Za-z0-9_]* [A-Za-z0-9_]* (\.A([^)]*),$/{
N
s/^\( [A-Za-z0-9_]* [A-Za-z0-9_]* (\)\.A([^)]*),\(\n *\.Y(dec_valid));\)$/\1.A(fourstate_open),\2/
}
