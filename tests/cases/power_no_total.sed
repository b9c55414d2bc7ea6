# The power table without its total column
# expect: columns
s/\t[^\t]*$//
