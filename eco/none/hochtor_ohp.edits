# ============================================================================
# hochtor_ohp.edits : top edits of the null ECO, none
# ============================================================================
