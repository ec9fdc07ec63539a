# ============================================================================
# scan_en_untimed.sed  No setup path from scan_en, as with scan_en held in shift
# ============================================================================
s/^scan_en_setup .*$/scan_en_setup {none - -}/
