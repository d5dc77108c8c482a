s/assign load = offer && /assign load = in_valid \&\& /
