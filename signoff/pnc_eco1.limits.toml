# Hemipode-PNC, level pnc_eco1: the metal-only ECO of release 1.2 on the
# frozen base of release 1.1. Every limit of the base holds unchanged.
include = "signoff/pnc.limits.toml"
