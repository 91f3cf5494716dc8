/error trace for the error/ { trace = 1 }
!trace { next }

/^\t([A-Z]|invariant )/ && !/Undefined/ { print }
/^Startstate|^Rule/ { print ""; print; show = 1; next }
/^----------/ { show = 0 }
show && !/Undefined/ { print "    " $0 }
