# ============================================================================
# corner_shared.sed  Slow corner timed with the fast corner's top SPEF
# ============================================================================
s|^top_spef \(.*\)/slow\.spef$|top_spef \1/fast.spef|
