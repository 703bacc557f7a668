# ============================================================================
# releases
# Commit of each named release
# ============================================================================

# release  commit
1.0        ad13027
1.1        0da235f
1.2        39dc997
2.0        a34f9ab
2.1        1270438
2.1.1      941cc95
2.1.2      902281a
