# Oberalp-SCCC metal-only ECO: the same limits as the frozen design
include = "signoff/sccc_dec.limits.toml"
