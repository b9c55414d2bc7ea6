# A shift-mode hold table that has lost the rows of every padded scan input
# expect: different pads or pins
/^load\t[^\t]*\t[^\t]*\t[^\t]*\/SI\t/d
