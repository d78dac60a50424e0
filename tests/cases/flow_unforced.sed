# The top never dispatches a predecessor ahead of the others when it holds back a waiting entry of
# its flow, so the entry waits for as long as the predecessor has a release waiting.
s/assign forced_request = waiting & forced & ~blocked;/assign forced_request = '0;/
