# CLOCK TREE
# The router's tree builder is held to buffers and to a skew bound, or it
# would use inverters and spend skew on timing. The top's clock scripts pass
# these on to it.
TOP_CTS_TOOL_VARS := CTS_TOOL_ARGS='-no_inverters -max_skew 30'
